Run 18: the speed grade with release 1.0's pins, first whole sign-off
=====================================================================

Commit 790564a added the pin table: the grade's floorplan now places every
signal pin where release 1.0 has it, from ``flow/avtp_vdec_1ghz/pins.tsv``,
which ``make GRADE=1ghz pin-table`` wrote from release 1.0's abstract. The
whole grade was built again with ``make GRADE=1ghz gds`` (8 threads, 2
minutes 22 seconds from synthesis) and signed off with ``make GRADE=1ghz
signoff SIGNOFF_FLAGS=--record``, which ran ``signoff run
signoff/avtp_vdec_1ghz.toml -j 8 --record`` and the project's checks. The
release bars were not applied in this run; the closing run (19) applies
them.

Pins and abstract
-----------------

The abstract check now passes, and it failed when one pin was moved by an M5
pitch::

    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's
    $ make GRADE=1ghz lef-check LEF_MOVE_PIN='ptp_time_ns[3]'
    check_lef: pin ptp_time_ns[3]: shapes [('M5', 84.288, 0.0, 84.312, 0.084)] against [('M5', 84.24, 0.0, 84.264, 0.084)]
    check_lef: FAIL 1 differences

The same script also passes on the grade's hand-off LEF from ``make GRADE=1ghz
views`` against release 1.0's hand-off LEF of run 16.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 625 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  gatesim      24 of 24 items passed, 1783 s
    PASS  drc          3 of 3 items passed, 1887 s
    PASS  mutants      2 of 2 items passed, 1977 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_mpixel_s=721.9 synth_cells=81470 die_area_um2=42354 core_area_um2=40591 cell_area_um2=13879
      wire_length_um=6.1726e+05 power_mw=73.928 period_ns=1 setup_slack_ns=0.048694 hold_slack_ns=0.009681 ...
    SIGNOFF PASS avtp_vdec_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed on the same layout::

    check_clocks: base group 16290 sinks, late latency at SS 268.5 to 310.3 ps, mean 287.7 (planned 250), skew 41.8
    check_clocks: SS core_clk mean latency at 32 port registers 267.7 ps, at all registers 267.0 ps
    check_clocks: FF core_clk mean latency at 32 port registers 162.8 ps, at all registers 162.7 ps
    check_clocks: PASS (0 failures)
    check_cells: 89721 cells, 13878.7 um2; SLVT 1616 (1.8%)
    check_cells: 2088 hold buffers, 170.8 um2 (1.23% of the cell area); 0 of them, 0.0 um2, at macro inputs
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    mutant rate_control_clamp: rate_control equivalent
    mutant substream_lane_rep_pop: substream_lane proved by induction
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's

.. list-table:: Grade against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - grade, run 17 (own pins)
     - grade, run 18
   * - setup at SS, func
     - +131.7 ps at 1176.5 ps
     - +43.3 ps at 1000 ps
     - +48.7 ps at 1000 ps
   * - hold at FF, SS
     - +11.0, +29.7 ps
     - +10.1, +25.0 ps
     - +9.7, +26.9 ps
   * - latest ``core_clk`` sink, base skew (SS)
     - 305.7 ps, 34.2 ps
     - not measured
     - 310.3 ps, 41.8 ps
   * - mean ``core_clk`` latency at port registers, SS and FF
     - 268.4 ps, 171.2 ps
     - not measured
     - 267.7 ps, 162.8 ps
   * - hold buffers at FF, SLVT share
     - 1.24%, 1.8%
     - not measured
     - 1.23%, 1.8%
   * - workload power, IR drop
     - 66.1 mW, 0.70%
     - not measured
     - 73.9 mW, 0.77%
   * - global route overflow after repair, router violations
     - 1 track, 0
     - 13 tracks, 0
     - 13 tracks, 0

The worst setup path is now a configuration path, from ``u_core_ctrl.cfg_ptp_time``
into the media clock's ``due`` (+48.7 ps). The stitch memory's address
paths, which were worst after the tree in run 17, kept +159.0 ps once the pins
stood where release 1.0 has them.

The picture is ``make GRADE=1ghz picture PICTURE=final``, scaled to 560
pixels wide. Placement differs from release 1.0's, while macros, pins and
the power grid are the same.

.. figure:: 18_grade_final_layout.png

   The final layout of run 18, the speed grade.

Mutants
-------

The grade's default draw passed both bars (28 of 30, 19 of 20 in control
logic). Survivors 8 and 23 are release 1.0's, and ``make mutant-proofs``
proved them again. Survivor 92 (``ycocg_rgb.sv:47``) is new: at 850 MHz
``test=step`` caught it, but at 1 GHz no run of the locked bench does. It
only halves the colour stage's rate, so the output unit test now bounds the
line rate (``tests/mutants/README.rst``) and fails on it. The sign-off's own
check still lists it, since it runs the locked bench alone.

Not checked in this run: the release bars. The equivalence of the grade's
placed netlist with the RTL was run on this build with ``make GRADE=1ghz
ci-flow``: EQUIVALENT (exit 0) in mode replace, with the gate, early sign-off
and floorplan check passing.
