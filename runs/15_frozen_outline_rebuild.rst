Run 15: the frozen outline, rebuilt from a clean checkout
=========================================================

The core outline is now fixed in the flow settings at 216.00 x 187.92 um
(die 220.32 x 192.24 um), the outline that run 10 and the 54% starting
utilization of the frozen netlist gave. The limits gained a goal on the die
area (42,340 to 42,370 um2). ``make signoff`` then ran on commit d0e71f5 in a
fresh clone with an empty build folder, so every stage ran from committed
files: synthesis and the layout to GDS took about 4 minutes, the whole
sign-off 33 minutes at 8 threads and the project's checks 6 minutes, 39
minutes in all::

    PASS  mutants      2 of 2 items passed, 1939 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 40 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_clocks: PASS (0 failures)
    check_cells: core 216.00 x 187.92 um (aspect 1.15), die 220.32 x 192.24 um, utilization 59.1%
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (4000 samples, none unknown)

The rebuilt final DEF is byte for byte the DEF of run 10, so every layout
and timing figure equals runs 10 to 14. The die area reads 42,354 um2,
inside the new goal.

The floorplan check now fails when the placed core leaves the frozen
outline. It was seen to fail with the height set to 190.08 um::

    check_floorplan: FAIL core 216.00 x 187.92 um is not the frozen outline 216.00 x 190.08 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - core outline in the flow
     - follows synthesis (216.00 x 187.92 um)
     - fixed at 216.00 x 187.92 um
   * - die area, goal 42,340 to 42,370 um2
     - 42,354 um2 (no goal)
     - 42,354 um2, pass
   * - setup at SS, hold at FF
     - +131.7 ps, +11.0 ps
     - +131.7 ps, +11.0 ps
   * - checks passed
     - 30 (release bars)
     - 30 (default bars)

This run used the default bars and the testbench of d0e71f5, which is that
of run 14. The mutant draw gave the same 27 of 30 and 20 of 20.
