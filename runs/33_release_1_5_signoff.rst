Run 33: release 1.5 signed off at both grades, figures recorded
===============================================================

The layouts of the mended RTL with run 32's two flow fixes, each taken
through a whole sign-off with the release bars and the project's checks, to
measure the figures that ``runs/signoff.csv`` records. Run 34 repeats it from
the committed figures.

What was run
------------

- A clone of commit b647d8b with an empty build folder and no locked limits
  beside it. ``make gds`` and ``make GRADE=1ghz gds`` at 8 threads, then ``make signoff
  SIGNOFF_FLAGS=--release`` and ``make GRADE=1ghz signoff
  SIGNOFF_FLAGS=--release`` side by side (79 and 82 minutes). Sampled every
  30 s, the machine's used memory peaked at 46 GB of 47 GB with 1 GB of the
  swap file in use.
- Both sign-offs passed every check but record, which compares with
  ``runs/signoff.csv`` and still held release 1.4's figures. Lock was not
  applicable in the clone, which had no locked limits beside it:

  ::

      SIGNOFF FAIL avtp_vdec (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels
              fail excepted_endpoints: 33408, recorded as 33388 (within 0.02)
              fail wire_length_um: 5.8111e+05, recorded as 6.0078e+05 (within 1.2e+04)
      SIGNOFF FAIL avtp_vdec_1ghz (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

- Every project check passed at both grades (clock groups and latencies,
  cell shares and outline, scan shift, four-state check, mutant proofs,
  shift clocking, abstract, engine gates, spares, scan hops).
- ``make figures RUN=33`` and ``make spare-figures SPARE_RUN=33`` wrote the
  tables in ``doc/generated`` at both grades, and ``make picture
  PICTURE=final`` the picture ``runs/33_final_layout.png`` (850 MHz, reduced
  to 800 pixels and 64 colours).

Excerpts are in ``runs/33_signoff_excerpts.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz (release 1.4)
     - 1 GHz (release 1.4)
   * - setup slack at SS
     - +142.8 ps (+155.5)
     - +53.4 ps (+59.4)
   * - hold slack at FF
     - +13.4 ps (+9.8)
     - +12.3 ps (+9.9)
   * - hold buffers, share of cell area
     - 1,386, 0.88% (1,517, 0.95%)
     - 1,363, 0.87% (2,525, 1.60%)
   * - hold buffers on scan hops
     - 608 (643)
     - 634 (672)
   * - standard-cell power, macros
     - 13.25 mW, 36.88 mW (13.15, 36.87)
     - 14.87 mW, 39.68 mW (15.01, 39.68)
   * - static IR drop
     - 0.78% (0.69%)
     - 0.75% (0.83%)
   * - cells, cell area
     - 73,799, 12,640.0 um2
     - 74,455, 12,673.3 um2
   * - mutants, control mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20

Hold improved at both grades. At 1 GHz the functional hold buffers inside
``core_clk`` fell from 1,509 to 334 (``doc/generated/avtp_vdec_1ghz``), which
release 1.4 had placed mostly at the reassembly buffer's registers; the
cause was not analysed further. The 850 MHz standard-cell power rose by
0.1 mW, within its 13.38 mW bar.

The mutant draws are the same at both grades but one. Mutant 12
(``core_ctrl.sv:113``, ``rx_answered`` stuck at 1) falls on a line of the
mends and survives, because no run of the sign-off's bench delays a crossing;
the io unit testbench and ``tests/unit/stop_race`` catch it
(``tests/mutants/README.rst``). Survivors 8 and 23 are the two proved by
``make mutant-proofs``, and the 1 GHz control survivor 93 is the colour
stage's rate mutant (92 in earlier draws).
