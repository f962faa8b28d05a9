Run 13: the release sign-off
============================

The whole sign-off ran with the release bars, ``signoff run
signoff/avtp_vdec.toml --release -j 8 --out build/signoff/release``, on
commit 5a05335: the layout of run 10 (RTL b8c48cd, flow d6d1555), with the
testbench of that commit, which adds the check of each channel's first frame
after a ppi reset to ``test=resets``. It took 36 minutes at 8 threads, beside a 4-thread mutant run::

    PASS  gatesim      22 of 22 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 2051 s
    PASS  mutants      2 of 2 items passed, 2081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 102 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives release true and nothing left unrun. The layout, timing and
power figures equal runs 10 and 12. Coverage reads 96.2% of lines and 95.1%
of branches, and the eleven runs take 12.5 s of simulation in all. The
project's own checks were not run again: they read only the layout, which
has not changed since run 12, where they passed.

What changed since run 12
-------------------------

Only the testbench and the interface note. The control-logic survivor of run
12, the tx FIFO's write side deaf to resets (``tx_fifo.sv:77``), let a stale
frame start, line and frame end of the frame cut by a ppi reset go out after
the reset; the comparison accepted them as a cut frame. The interface note
now says that a ppi reset drops the packets waiting in the tx FIFO, so each
channel starts again with the FS of a frame whose row 0 came due after the
reset was asserted, and ``test=resets`` checks it. In the simulator the run
failed with that change at four seeds (``channel 1 starts again after the
ppi reset at 130255.0 ns with frame 2821, whose row 0 came due at 129227.0
ns``) and passed on the RTL.

Mutants
-------

Default draw, as in the sign-off::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The survivors over all modules are those of run 12 (``substream_lane.sv:235``,
``media_clock.sv:147``, ``rate_control.sv:50``), listed there with what is
known of each.

Second draw
-----------

``--only mutants --seed 2`` on the same commit, outside the sign-off, to see
how far the score rests on one draw::

    all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

So the score over all modules rests on the draw: with the second seed it
misses the bar by two mutants (26 needed), and control logic just meets its
bar. Nothing was changed for this draw. Its survivors are weaknesses of the testbench,
listed here and not tested further:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - note
   * - ``status_sync.sv:102``
     - a lock-lost event that meets a transfer of the core status is lost
     - no case steps a media clock while a transfer is under way
   * - ``line_stitch.sv:123``
     - bit 8 of a slice's word count dropped from the gather pointer
     - not analysed
   * - ``clock_gate.sv:9``
     - engine 0's clock gate always open
     - power only, if the gated registers hold their values by their enables
   * - ``sram_256x128.sv:11``
     - a reassembly bank always writing
     - each buffer word is read once after it is written, so a write at a
       read address may not show
   * - ``reasm_ctrl.sv:644``
     - a pointer row bit inverted at the frame wrap
     - not analysed; a high row bit needs more rows than the cases have
   * - ``reasm_ctrl.sv:224``
     - bit 11 of a fragment start offset stuck at 1
     - not analysed
   * - ``avtp_rx.sv:309`` (control)
     - a frame cut by the FIFO reset still written
     - not analysed
   * - ``media_clock.sv:133`` (control)
     - the lock count never cleared at synchronization
     - not analysed
   * - ``substream_lane.sv:381`` (control)
     - a lane FIFO flushed at a parse end outside an active line
     - not analysed
   * - ``line_stitch.sv:309`` (control)
     - the second slice's words gated by the first engine's progress
     - shows only when engine 1 lags engine 0, which no case makes
   * - ``media_clock.sv:152`` (control)
     - the next-row timestamp taken by another stream's active flag
     - the four-stream cases have every stream active, and the two-stream
       cases keep their row times exact, so the loop never needs the stamp
   * - ``csi2_tx.sv:302`` (control)
     - the packetizer's idle reopen condition inverted for lines
     - not analysed
