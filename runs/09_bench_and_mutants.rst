Run 09: the testbench on the sign-off's builds, and the first mutant draw
=========================================================================

The top-level testbench was run by the sign-off command with
``--only lock,design,bench`` and then ``--only mutants,faults``, on the RTL of
commits 5e8b7e0 to b8c48cd.

Bench
-----

All ten runs passed in the sign-off's Verilator build, with 9.2 s of
simulation in all and the workload at 752 Mpixel/s (goal 710)::

    PASS  bench        16 of 16 items passed, 159 s
    figures: bench_sustained_mpixel_s=752

A later change of the testbench counts a line in the window by the start of
its burst rather than its end, so that the first row, whose last line is
pushed past the window start by the frame starts, stays out. The figure then
reads 721.9 Mpixel/s, which is the one the README gives.

The fault of the sign-off configuration, completion stuck low in the
reassembly, was caught by the bench::

    PASS  faults       1 of 1 items passed, 270 s

Mutants on the RTL as Yosys reads it
------------------------------------

The first mutant run stopped before any mutant was planted, because every run
failed on the unmutated RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of avtp_vdec_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL watchdog: workload not
    finished after 104000 ns

The regs run showed the cause: ``register 040 reads 00000000, expected
ffffffff``. The stream ID registers were written and read through a computed
part-select, ``reg_stream_id[64*word_address[2:1] + 32*(1 - int'(word_address[0])) +: 32]``,
which that reading turned into the wrong bits, so no stream ID matched and no
frame was taken. Commit b8c48cd replaced it with one compare per entry, and
every run then passed on the RTL as Yosys reads it. The same front end feeds
synthesis, so the netlists before that commit carried the fault too; the
equivalence check did not show it because it reads the RTL the same way.

The draw then gave:

.. list-table::
   :header-rows: 1

   * - item
     - caught
     - bar
   * - all modules
     - 22 of 30 (73%)
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 70%

Survivors of the all-modules draw, and what was done:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - action
   * - ``reasm_ctrl.sv:365``
     - slot 18's state bit inverted, so it stays taken
     - open: stream 0 now crosses frame 0 in ``sh2`` and ``faults``, which did
       not catch it, since slot keys have no reset; only a case that needs 19
       or more slots at once can show it
   * - ``pixel_recon.sv:279``
     - history entry 1 after a line's first pixel holds the a-value instead of zero
     - caught now: every ``sh2`` slice opens with three colours and then three
       black pixels, which a history group takes from the cleared entries
   * - ``csi2_tx.sv:466``
     - a stored frame number bit stuck at 1
     - open: the stored number is used only when a frame is closed outside a line
   * - ``substream_lane.sv:235``
     - the end of a line ignored when popping group reports
     - open
   * - ``media_clock.sv:147``
     - stream 0's timestamp never forgotten when its pointer moves
     - open
   * - ``reset_sync.sv:24``
     - the scan bypass of a reset synchronizer selected in functional mode
     - open: it moves a release by two cycles, which no run observes
   * - ``rate_control.sv:50``
     - the lower clamp of the fullness at -2047 instead of -2048
     - open: a search over 3,000 generated lines found none that shows it
   * - ``reasm_ctrl.sv:366``
     - the kill of an open fragment by its due row skipped
     - open: the protocol cases show it in the unit test, and the top-level
       cases keep every fragment 1 us away from its row's due time

The two test changes were rerun on the mutant build of the second draw: the
history mutant now fails ``sh2`` at slice 1's pixel 3 (``byte 2889 is 80,
expected 00``), while the slot mutant still passes. That makes 23 of 30 by
our count, short of the 26 needed, so the mutants item stays in
``signoff/pending`` with the figure of the last whole draw (22 of 30).
