Run 25: release 1.2 rebuilt with corrected hand-off SDCs, views of both grades
===============================================================================

Commit b3032c8 changes one file against release 1.2's commit c031282, the
generator of the hand-off SDCs (``flow/view_sdc.tcl``); every input of the
layout and of the sign-off is the same. It was cloned afresh and built with
an empty build folder, in this order:

- ``make signoff SIGNOFF_FLAGS=--release`` (850 MHz), with the 1 GHz grade's
  layout (``make GRADE=1ghz gds THREADS=4``) built beside it;
- then ``make views`` (4 threads) beside ``make GRADE=1ghz signoff
  SIGNOFF_FLAGS=--release``;
- then ``make GRADE=1ghz views`` (8 threads).

The whole took about two hours. CI (``.ci/run``) passed on the same commit in
a fresh clone with an empty HOME in 829 seconds, while the 1 GHz sign-off
shared the machine.

Cause of the view-check miss of run 24
--------------------------------------

The hand-off SDC writes each port budget against the clock at its port, with
the arrival of the constraints' reference register added as a number. The
constraints pick that register by calling ``at_mean_arrival`` (the register
nearest the mean clock arrival) before their derates are set, and the shift
constraints call it once more for each chain's clock after them. The
generator of run 24 asked ``at_mean_arrival`` again once all constraints were
read, and for ``core_clk`` it named another register than the port budgets
had: at 850 MHz and SS, ``u_reasm_buffer.bank_q[351]`` (297.53 / 250.90 ps
late / early) in place of ``u_reasm_ctrl.write_data[55]`` (295.34 /
252.96 ps). Both lie within 0.06 ps of the mean, and the difference of their
late and early arrivals is the 2.19 ps (setup) and 2.06 ps (hold) that the
``ptp_time_ns`` rows missed by. The flat report of that path showed no
common-path credit (0.00 ps), so the port-register branch of the clock tree
was not the cause, as run 24 had supposed.

The generator now records the register of every call, in order, as the
constraints are read (a trace on ``at_mean_arrival``), numbers the calls of
its recording interpreter alike, and stops when the two counts or a call's
clock differ. A first version that kept one register for each clock stopped
on the shift constraints with "the constraints picked two reference registers
for core_clk", which is how the second call in shift mode was found.

.. list-table:: ``ptp_time_ns``, hand-off SDC against flat timing, functional mode, SS (ps)
   :header-rows: 1

   * - grade
     - figure
     - flat
     - run 24 hand-off
     - run 25 hand-off
   * - 850 MHz
     - setup / hold
     - 421.40 / 87.65
     - 419.21 / 85.59
     - 421.40 / 87.65
   * - 1 GHz
     - setup / hold
     - 257.91 / 75.34
     - 258.93 / 76.29
     - 257.91 / 75.34

Sign-off
--------

850 MHz, from ``build/flow/logs/signoff.log``::

    PASS  bench        18 of 18 items passed, 99 s
    PASS  slack        42 of 42 items passed, 481 s
    PASS  power        6 of 6 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 2809 s
    PASS  mutants      2 of 2 items passed, 2909 s
    PASS  gatesim      24 of 24 items passed, 2944 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

1 GHz::

    SIGNOFF PASS avtp_vdec_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project checks ended with exit 0 at both grades. Lines of the 850 MHz
log::

    check_clocks: base group 16290 sinks, late latency at SS 281.6 to 313.8 ps, mean 296.8 (planned 250), skew 32.2
    check_clocks: SS core_clk mean latency at 32 port registers 267.0 ps, at all registers 274.2 ps
    check_clocks: PASS (0 failures)
    check_cells: 9992 hold buffers, 783.6 um2 (5.93% of the cell area); 11 of them, 0.8 um2, at macro inputs
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    gating_figures: edges_removed_pct 61.155
    shift_clocking: PASS
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's
    engine-gate-proof: PASS, hold checks: 198 flip-flops
    engine-gate-equivalence: PASS, gate enables: 197 flip-flops against f1d28bb

and of the 1 GHz log::

    check_clocks: base group 16290 sinks, late latency at SS 270.7 to 314.5 ps, mean 291.1 (planned 250), skew 43.8
    check_clocks: SS core_clk mean latency at 32 port registers 260.1 ps, at all registers 269.0 ps
    check_cells: 10643 hold buffers, 834.2 um2 (6.26% of the cell area); 10 of them, 0.8 um2, at macro inputs
    gating_figures: edges_removed_pct 62.160
    engine-gate-equivalence: PASS, gate enables: 197 flip-flops against f1d28bb

The final DEFs equal run 24's byte for byte (SHA-256 8ab3362c40ed6efc... at
850 MHz, a77b1241c28e5d97... at 1 GHz), so run 24's figures stand for this
commit. ``runs/signoff.csv`` was not written again: a run with the release
bars refuses ``--record``, and the figures are those of run 24's rows.

Views
-----

Both ``make views`` ended with ``view-check: PASS``, all twelve tables
(each mode at SS, TT and FF, each SDC and each Liberty)::

    view_check: sdc func SS: PASS, 23 figures
    view_check: model func SS: PASS, 14 figures
    view_check: sdc shift SS: PASS, 27 figures
    view_check: model shift SS: PASS, 18 figures
    ...
    view_check: sdc shift FF: PASS, 27 figures
    view_check: model shift FF: PASS, 18 figures
    view-check: PASS

.. list-table:: Hand-off views against flat timing, release 1.2 (run 25)
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - hand-off SDC, input figures and clock-to-output (tolerance 0.5 ps)
     - within 0.01 ps
     - within 0.01 ps
   * - hand-off SDC, output slack tighter by the common-path credit, SS
     - 8.34 to 15.77 ps
     - 8.28 to 24.87 ps
   * - same, FF
     - 4.10 to 15.37 ps
     - 4.17 to 8.59 ps
   * - Liberty model, largest difference (tolerance 5 ps)
     - -2.94 ps (``scan_in`` setup, shift, TT)
     - +0.89 ps (``apb_out`` latest clock-to-output, functional, FF)

The 1 GHz grade's ``irq`` output slack is 24.87 ps tighter in its hand-off
SDC at SS, within the 46.01 ps that the widest spread of a reference
register's late and early arrival allows. ``make views`` took 10 minutes at 4
threads (850 MHz, beside the 1 GHz sign-off) and 9 minutes at 8 threads
(1 GHz).

Not run
-------

- The views were not tried in a real top: the Liberty check instantiates the
  block alone in a trivial top, as before.
- The flow was not run again for any other change, and nothing of the layout
  changed.
