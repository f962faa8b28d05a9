Run 14: the release sign-off with the stronger testbench
========================================================

The whole sign-off ran with the release bars, ``signoff run
signoff/avtp_vdec.toml --release -j 8 --out build/signoff/release2``, on
commit b3933df: the layout of run 10 (RTL b8c48cd, flow d6d1555), with the
testbench and cases of that commit. It took 36 minutes at 8 threads,
beside a 4-thread mutant run::

    PASS  gatesim      24 of 24 items passed, 1758 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 2018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 104 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives release true and nothing left unrun. The layout and timing
figures equal runs 10, 12 and 13; power on the workload reads 66.1 mW. The
twelve runs pass on the synthesized and final netlists (gatesim, 24 items),
take 12.8 s of simulation in all, and reach 96.9% of lines and 95.6% of
branches. The project's own checks were not run again: they read only the
layout, which has not changed since run 12, where they passed.

What changed since run 13
-------------------------

Only the testbench, its cases and their documents; the RTL is still b8c48cd.
Run 13's second mutant draw (seed 2) left twelve survivors, which the record
of run 13 lists. The changes below answer four of them, each seen to fail the
mutant in the mutant build or the simulator and to pass on the RTL:

.. list-table::
   :header-rows: 1

   * - change
     - survivor it answers
   * - the generated case ``step`` and its run: two streams whose rows arrive
       while the row before waits, with presentation times stepped by one
       line period from row period 5, so the line timers step and two rows
       fall out of window
     - ``media_clock.sv:152`` (control), the next-row stamp taken by another
       stream's active flag
   * - ``test=restart`` checks that stream 1 is synchronized and not locked
       half a line period after its new frame 1 starts (synchronization clears
       the lock count); every case run ends with IRQ_STATUS against its
       counters
     - ``media_clock.sv:133`` (control), the lock count kept at
       synchronization. The first draft of the check had a wrong mask and
       passed that mutant; the interrupt check failed on the step case with
       the lock-lost event removed.
   * - the codec case sends each chunk in 16 fragments of 64 bytes, the most
       the fragment rule allows
     - ``reasm_ctrl.sv:224``, bit 11 of a fragment start stuck at 1
   * - the restart case runs at SLICE_WIDTH 1023, the widest allowed, so a
       slice takes 256 words of the output line memory
     - ``line_stitch.sv:123``, that bit dropped from the gather pointer

Mutants
-------

Default draw, as in the sign-off::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The three survivors over all modules are those of run 12, listed there.

Second draw (seed 2), outside the sign-off::

    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

Both bars are met with this draw too. Its eight survivors stay listed as
weaknesses in run 13's record: ``status_sync.sv:102``, ``clock_gate.sv:9``,
``sram_256x128.sv:11`` and ``reasm_ctrl.sv:644`` over all modules, and
``avtp_rx.sv:309``, ``substream_lane.sv:381``, ``line_stitch.sv:309`` and
``csi2_tx.sv:302`` in control logic. No other seed was drawn.

CI
--

A CI trial in a fresh clone of commit 602435b (``.ci/run`` with an empty
environment but for the tool paths, which runs ``make ci``) passed in 14
minutes: the model tests (78), the unit testbenches, the four-state check,
``--only lock,design,bench,coverage,mutants`` (27 of 30 and 20 of 20), and the
flow through placement with its checks. Commit 602435b changes only the case
generator's code after run 14; the model tests regenerate every case and
found each committed file unchanged.
