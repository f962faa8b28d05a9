Run 16: the closing sign-off of release 1.0
===========================================

Commit 4610ba3 was cloned afresh and built with an empty build folder by
``make signoff SIGNOFF_FLAGS=--release``, which ran ``signoff run
signoff/avtp_vdec.toml -j 8 --release --out build/signoff/full`` and then the
project's checks. Synthesis and the layout to GDS took about 3 minutes, the
sign-off 32 minutes at 8 threads and the project's checks 4 minutes::

    PASS  gatesim      24 of 24 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 1833 s
    PASS  mutants      2 of 2 items passed, 1867 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 45 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_clocks: PASS (0 failures)
    check_cells: core 216.00 x 187.92 um (aspect 1.15), die 220.32 x 192.24 um, utilization 59.1%
    check_cells: PASS (0 failures)
    scan_shift: PASS (32 chains, 19669 flops)
    xcheck: PASS (21697 samples, none unknown)
    mutant rate_control_clamp: rate_control equivalent
    mutant substream_lane_rep_pop: substream_lane proved by induction

The report gives release true and nothing unrun. The rebuilt final DEF is
byte for byte that of run 10, so every layout figure stands. In a second
fresh clone of the same commit, ``make views`` built the hand-off views
from the same layout in 14 minutes (4 threads) and all twelve checks of
the views passed::

    view_check: sdc func SS: PASS, 23 figures
    view_check: model func SS: PASS, 14 figures
    view_check: model func FF: PASS, 14 figures
    view_check: model shift FF: PASS, 18 figures
    view-check: PASS

The figures in ``runs/signoff.csv`` equal this run's to the digits kept
there, except the workload power (66.1149 mW against 66.1155 recorded, with
the new bench runs), so the sign-off's record check passed and the file was
not rewritten.
The seed-2 mutant draw ran on the same build with ``signoff run
signoff/avtp_vdec.toml --only mutants --seed 2 -j 6 --out
build/signoff/seed2``. The generated tables in ``doc/generated`` were
written by ``make figures SIGNOFF_DIR=build/signoff/full RUN=16`` from this
run's folder. They equal those of run 14 except for the run's name. The
picture is ``make picture PICTURE=final``, scaled to 560 pixels wide.

.. figure:: 16_final_layout.png

   The final layout of run 16.

What changed since run 14
-------------------------

- The core outline is fixed in the flow settings, and the limits gained the
  die-area goal (run 15).
- Survivors of both mutant draws were answered by new directed tests in the
  restart, regs, faults and reset_min runs, by an equivalence proof of the
  rate-control clamp, and by an induction proof of the lane's pop mutant
  (``tests/mutants``). ``make signoff`` now runs those proofs.
- The four-state check runs one stream from reset to its first PPI line and
  reads STATUS. It was seen to fail with the reset of ``queue_read`` removed.
- The Murphi protocol model runs at two streams, with its cuts listed in the
  reassembly protocol notes.
- ``make views`` writes both modes' SDC and Liberty at three corners and
  checks them against flat timing. ``make figures`` writes the latency,
  skew-schedule, hold-buffer, area and worst-path tables.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - verdict, bars
     - SIGNOFF PASS, release
     - SIGNOFF PASS, release, from a clean checkout
   * - die area (goal 42,340 to 42,370 um2)
     - 42,354 um2, no goal
     - 42,354 um2, pass
   * - setup at SS, hold at FF
     - +131.7 ps, +11.0 ps
     - +131.7 ps, +11.0 ps
   * - latest sink, base skew
     - 305.7 ps, 34.2 ps
     - 305.7 ps, 34.2 ps
   * - mutants, sign-off draw (all, control)
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants, seed-2 draw (all, control)
     - 26 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - coverage (lines, branches)
     - 96.9%, 95.6%
     - 97.6%, 96.3%
   * - workload
     - 721.9 Mpixel/s
     - 721.9 Mpixel/s
   * - project checks
     - not rerun
     - all pass, with the mutant proofs
   * - hand-off views
     - func SDC only, unchecked
     - both modes, three corners, checked

Mutant survivors
----------------

The sign-off's draw leaves mutants 8 and 23, both proved (``make
mutant-proofs``). Mutant 23 is proved equivalent by the equivalence checker.
Mutant 8 is proved by induction with an open solver, because the equivalence
checker gave no answer twice. Mutant 16, which earlier records called
equivalent by reasoning, was not: the restart run now catches it.

The seed-2 draw gives 93.3% (28 of 30) over all modules and 85% (17 of 20)
in control logic, above both bars. Its survivors 4 (``status_sync.sv:102``)
and 27 (``reasm_ctrl.sv:644``) are caught by the regs and faults runs, and
control survivor 110 (``csi2_tx.sv:302``) by a series of ppi resets ended at
channel 0's frame start in ``test=reset_min``, which reaches the channel
reopen that no run reached before.

Five seed-2 survivors have no test and no proof, each listed in
``tests/mutants/README.rst`` with what was tried: 24 (engine 0's clock gate
held open), 26 (bank 1's write enable held high), 91 (a frame cut by a core
reset still written), 105 (lane FIFOs flushed at ``parse_done`` in any line
state) and 107 (slice 1 read as soon as engine 0 finishes). They are argued
equivalent at the block's outputs through several units, by reasoning only.

Worst paths
-----------

The tables below come from this run's own timing reports
(``scripts/worst_paths.py``). Clock arrivals are the sign-off's sink figures,
without derates.

.. include:: ../doc/generated/worst_paths.rst

What limits each class, and what we would try if the period shrank:

- Setup in ``func`` (+131.7 to +160.9 ps) is logic depth, with short wires.
  The worst path is the reconstruction loop of engine 1's pixel predictor, a
  ripple of twelve full adders on the gated engine clock. Six of the ten are
  the variable-length decoder's word alignment from ``offset``, about 24
  cells behind a buffered fanout. The lane's dispatch decision loses 14 ps to
  clock offset (capture 258.8 ps against launch 273.0 ps), and the media
  clock's 40-bit error is a subtraction. We would first move these paths to
  SLVT cells (1.8% of the cells today, 28% allowed), then map the adders to
  a parallel-prefix form, duplicate ``offset`` for each shift level, and
  delay the lane's dispatch registers by the schedule. At +131.7 ps the
  period could fall to about 1.05 ns before the first path fails.
- Macro access does not limit. The worst path into a macro has +221.1 ps
  (the stitch memory's ``ce_in``), because the SRAM group is clocked 105 ps
  early, and no read path is among the worst of its endpoints.
- Hold at FF (+11.0 to +14.0 ps) is bound by direct wires: eight of the ten
  are scan hops from a neighbour's ``QN`` to ``SI``, timed in ``func`` as
  well, and two are ``rx_axis`` inputs captured on the first register at
  zero minimum delay. The hold margin of the repair sets the floor. Hold
  does not follow the period, but a later tree or more skew costs hold
  buffers (1.24% of the cell area today, 8% allowed).
- Shift is far from binding: its worst setup endpoints are APB inputs with
  over 5 ns, and its hold paths are the same scan hops as in ``func``.
- Every port group meets its budget with margin. The least hold is at
  ``rx_axis`` (+13.9 ps at FF) and ``apb_p*`` inputs (+25.8 ps), where the
  clock offset between the reference register and the capture register is
  all that stands between them. Setup margins are a third or more of each
  budget.

What was not run or not checked
-------------------------------

- The hand-off views' LEF and GDS were not read by a real top, and the
  Liberty check uses a trivial top with the block as its one instance.
- The Liberty models fold clock latency into each arc, so the reset
  assertion bound reads 244 ps better than flat at SS; the check prints it
  as not compared (see *avtp_vdec integration notes*, section What the
  Liberty models leave out).
- The Murphi models are outside ``make signoff``. ``make model`` ran in the
  same clone and passed (the two-stream protocol model in 70 s with 831,070
  states, the pipeline model in 163 s); ``make model-faults`` gave a
  counterexample for each of its seven switches, in 26 s.

CI trial
--------

``.ci/run`` ran in a fresh clone of commit 59323dc with an empty home folder
and passed in about 11 minutes (model tests, unit testbenches, the
four-state check, ``signoff run --only lock,design,bench,coverage,mutants``,
the flow through placement with the gate, equivalence, early sign-off and
floorplan checks). The commits after it change only this record.
