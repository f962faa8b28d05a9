Run 24: release 1.2, the closing runs of both grades
====================================================

Release 1.2 is commit c031282, built from a clean clone in this run. It holds the engine gates by activity (with
their lemma and proofs), register gating by synthesis on banks of four bits and
more, the gate branches of the clock tree and the port-register branch. The
final DEF of the 850 MHz grade is the same, byte for byte, from commit 6451eb4
on (SHA-256 8ab3362c...); the later commits connect the supplies of the cloned
gates on the placed database (which CI's gate check needs and which the later
stages did anyway), record the figures and change documents and the figure
scripts.

What was run:

- 850 MHz (``avtp_vdec``): from a clean clone with an empty build folder,
  ``make signoff SIGNOFF_FLAGS=--release``: ``SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels``; the project checks ended with exit 0.
- 1 GHz (``avtp_vdec_1ghz``): the figure checks of the sign-off with
  ``--record`` (bench, size, placement, routing, power, slack, constrained,
  exceptions: 8 passed) on the layout of commit 80cd166, whose inputs equal
  the release commit's; then, after the first landing, from a second clean
  clone of c031282, ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--release``:
  ``SIGNOFF PASS avtp_vdec_1ghz: 30 passed`` (record 16 of 16, mutants 93.3%
  and 95% in control logic, IR drop 0.84%), and the project's checks ended
  with exit 0 (clock schedule, cells, scan shift, four-state check, mutant
  proofs, gating figures with 62.160% of register clock edges removed,
  shift clocking, abstract equal to release 1.0's, both engine-gate proofs).
  Its final DEF (SHA-256 a77b1241...) equals the recorded layout's.
- CI (``.ci/run``) on commit c031282, in a fresh clone with an empty HOME,
  passed in 15 minutes 19 seconds, while this run's sign-off shared the
  machine.
- The figures of both grades were written into ``runs/signoff.csv`` by those
  ``--record`` runs (a run of the release bars refuses ``--record``).

Power on the workload
---------------------

.. list-table:: Power on the locked workload, TT (mW)
   :header-rows: 1

   * - figure
     - release 1.1, 850 MHz
     - release 1.2, 850 MHz
     - release 1.1, 1 GHz
     - release 1.2, 1 GHz
   * - ``power_mw``
     - 66.12
     - 49.98
     - 73.93
     - 54.70
   * - ``macro_power_mw`` (reported apart)
     - 40.01
     - 36.87
     - 43.59
     - 39.68
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 26.11
     - **13.12** (50.3%)
     - 30.34
     - **15.03** (49.6%)
   * - target for the standard cells (60%)
     - 
     - at most 15.7
     - 
     - at most 18.2
   * - ``sequential_power_mw``
     - 16.93
     - 7.02
     - 19.80
     - 7.94
   * - ``clock_power_mw``
     - 8.06
     - 5.25
     - 9.43
     - 6.19
   * - ``combinational_power_mw``
     - 1.11
     - 0.85
     - 1.11
     - 0.89
   * - ``internal_power_mw``
     - 40.45
     - 26.53
     - 47.39
     - 30.66
   * - ``switching_power_mw``
     - 5.97
     - 3.73
     - 6.84
     - 4.31
   * - ``leakage_power_mw``
     - 1.19
     - 1.23
     - 1.20
     - 1.23

The macro part falls by 3.1 and 3.9 mW because the line buffers stop with
their engines. The clock gates of the 1 GHz grade (``make figures``, run 24):

.. include:: ../doc/generated/avtp_vdec_1ghz/gating.rst

Timing and clocks
-----------------

.. list-table:: Sign-off figures (setup at SS, hold at FF, clock schedule at SS)
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - setup slack (func, SS)
     - +152.4 ps
     - +86.3 ps
   * - hold slack (FF, both modes)
     - +19.2 ps
     - +18.4 ps
   * - base group at SS (late, derated)
     - 281.6 to 313.8 ps, skew 32.2 ps
     - 270.7 to 314.5 ps, skew 43.8 ps
   * - latest core_clk sink (cap 350 ps)
     - 313.8 ps
     - 314.5 ps
   * - port registers, SS / FF (release 1.0: 268.4 ps at SS)
     - 267.0 / 161.2 ps
     - 260.1 / 151.1 ps
   * - sram group offsets (target -105 +- 15)
     - -91.3 to -115.7 ps
     - -95.1 to -97.9 ps
   * - line group offsets (target -80 +- 15)
     - -74.8 to -90.4 ps
     - -74.4 to -87.1 ps
   * - hold buffers (under 8% of the cell area)
     - 9,992, 5.93%
     - 10,643, 6.26%
   * - SLVT share (at most 28%)
     - 2.3%
     - 2.7%
   * - global route overflow
     - 8 tracks on 8 edges
     - 38 tracks on 35 edges
   * - router violations
     - 0
     - 0

The hold buffers rose from about 2,100 in release 1.1 to over 10,000, most of
them on scan hops (``doc/generated``, hold buffers by class): registers on
different gate branches differ more at FF than at SS, because the branches
hold different numbers of gates and pads, and a scan hop has no logic to
absorb the difference.

Project checks
--------------

In run 24: the project checks ended with exit 0. Lines of the log::

    check_clocks: PASS (0 failures)
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    gating_figures: edges_removed_pct 61.155
    shift_clocking: PASS
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's
    engine-gate-proof: PASS, hold checks: 198 flip-flops
    engine-gate-equivalence: PASS, gate enables: 197 flip-flops against f1d28bb

Open and not run
----------------

- ``make views`` built both grades' views on the layouts of commit 6451eb4;
  ``make view-check`` passed 10 of 12 tables at 850 MHz and 8 of 12 at 1 GHz.
  Every miss is ``ptp_time_ns``: the hand-off SDC's input figure differs from
  flat timing by up to 2.19 ps (tolerance 0.5 ps). The ``ptp_time_ns``
  registers now hang on a branch of their own, apart from the reference
  register that the SDC counts from, which was taken to change the common-path
  credit of the flat analysis; this was not confirmed. (Run 25 found the
  cause elsewhere: the generator took another reference register than the
  constraints had; the flat path has no common-path credit.)
