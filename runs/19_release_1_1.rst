Run 19: the closing sign-off of release 1.1, both grades from one checkout
==========================================================================

Commit f1d28bb was cloned afresh and built with an empty build folder. Two
commands ran one after the other, 71 minutes in all at 8 threads::

    make signoff SIGNOFF_FLAGS=--release
    make GRADE=1ghz signoff SIGNOFF_FLAGS=--release

Each builds its grade from synthesis to GDS, runs the whole sign-off with the
release bars (``signoff run signoff/NAME.toml -j 8 --release``) and then the
project's checks.

Release 1.0
-----------

The final DEF came out byte for byte that of runs 10 to 16::

    3f36d6af00ae181881db4180a8119a83b040d24d005830ad14f7d0d7a556a1b1  build/flow/stages/final.def

so every layout figure of release 1.0 stands, and the shared scripts' new
options for the grade (the pin table in the floorplan, the grade's settings
files) leave it unchanged. The sign-off and the project's checks passed as in
run 16::

    PASS  mutants      2 of 2 items passed, 1656 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_mpixel_s=721.9 synth_cells=81790 die_area_um2=42354 core_area_um2=40591 cell_area_um2=13963
      wire_length_um=6.2075e+05 power_mw=66.115 period_ns=1.1765 setup_slack_ns=0.13174 hold_slack_ns=0.011034 ...
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_clocks: PASS (0 failures)
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    mutant rate_control_clamp: rate_control equivalent
    mutant substream_lane_rep_pop: substream_lane proved by induction

The report gives release true and nothing unrun.

Speed grade avtp_vdec_1ghz
--------------------------

The grade's final DEF came out equal to run 18's (SHA-256 7d873cfe...), and
its sign-off figures equal run 18's, so the record check passed::

    PASS  slack        42 of 42 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 1651 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  faults       1 of 1 items passed, 79 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_mpixel_s=721.9 synth_cells=81470 die_area_um2=42354 core_area_um2=40591 cell_area_um2=13879
      wire_length_um=6.1726e+05 power_mw=73.928 period_ns=1 setup_slack_ns=0.048694 hold_slack_ns=0.009681 ...
    SIGNOFF PASS avtp_vdec_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_clocks: base group 16290 sinks, late latency at SS 268.5 to 310.3 ps, mean 287.7 (planned 250), skew 41.8
    check_clocks: SS core_clk mean latency at 32 port registers 267.7 ps, at all registers 267.0 ps
    check_clocks: FF core_clk mean latency at 32 port registers 162.8 ps, at all registers 162.7 ps
    check_clocks: PASS (0 failures)
    check_cells: 2088 hold buffers, 170.8 um2 (1.23% of the cell area); 0 of them, 0.0 um2, at macro inputs
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    mutant rate_control_clamp: rate_control equivalent
    mutant substream_lane_rep_pop: substream_lane proved by induction
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's

The report gives release true and nothing unrun. The mutant check kept the
survivors of run 18 (8, 23 and control 92), see ``tests/mutants/README.rst``.

.. list-table:: The two grades in run 19
   :header-rows: 1

   * - figure
     - release 1.0
     - avtp_vdec_1ghz
   * - ``core_clk`` period
     - 1.1765 ns
     - 1.000 ns
   * - setup at SS (func)
     - +131.7 ps
     - +48.7 ps
   * - hold at FF, at SS
     - +11.0 ps, +29.7 ps
     - +9.7 ps, +26.9 ps
   * - latest ``core_clk`` sink, base skew (SS)
     - 305.7 ps, 34.2 ps
     - 310.3 ps, 41.8 ps
   * - sram and line groups from the base mean
     - -102.2 to -111.9 ps, -74.4 to -75.1 ps
     - -99.6 to -109.6 ps, -77.8 to -91.1 ps
   * - mean ``core_clk`` latency at the port registers, SS and FF
     - 268.4 ps, 171.2 ps
     - 267.7 ps, 162.8 ps
   * - cells, hold buffers, SLVT
     - 90,746, 1.24%, 1.8%
     - 89,721, 1.23%, 1.8%
   * - workload power, IR drop
     - 66.1 mW, 0.70%
     - 73.9 mW, 0.77%
   * - workload rate
     - 721.9 Mpixel/s
     - 721.9 Mpixel/s
   * - coverage, lines and branches
     - 97.6%, 96.3%
     - 97.6%, 96.4%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The grade's generated tables in ``doc/generated/avtp_vdec_1ghz`` were written
by ``make GRADE=1ghz figures SIGNOFF_DIR=build/avtp_vdec_1ghz/signoff/full
RUN=19`` in the same checkout. They equal those of run 18 except for the
run's name.

In the same checkout ``make GRADE=1ghz views`` then built the grade's
hand-off views in 9 minutes at 4 threads, and all twelve checks passed, with
tables equal to those on run 18's build::

    view_check: sdc func SS: PASS, 23 figures
    view_check: model func SS: PASS, 14 figures
    view_check: model func FF: PASS, 14 figures
    view_check: model shift FF: PASS, 18 figures
    view-check: PASS

``scripts/check_lef.py`` also passed on the grade's hand-off LEF against
release 1.0's of run 16.

Not run here: the seed-2 mutant draws (run 16 for release 1.0, run 18's
layout for the grade), release 1.0's hand-off views (run 16, whose layout
this is) and a flat timing of the grade's views inside a real top.

CI (``.ci/run``, which runs ``make ci``) passed on commit b5feb46, the
README's declaration of this release, in a fresh clone with an empty HOME in
13 minutes 57 seconds, both grades' parts included.
