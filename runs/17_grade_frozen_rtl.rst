Run 17: the frozen RTL at 1.000 ns, first run of the speed grade
================================================================

The speed grade ``avtp_vdec_1ghz`` was built for the first time with ``make
GRADE=1ghz``: the frozen RTL, the grade's functional SDC with ``core_clk`` at
1000 ps, and release 1.0's floorplan settings, through synthesis, placement
and the clock tree (``make GRADE=1ghz cts``, 8 threads, 1 minute 22 seconds),
then on to GDS and ``signoff run signoff/avtp_vdec_1ghz.toml --only
slack,electrical`` on the routed layout. The grade's files were those of
commit 790564a without the pin table, which came in after this run (run 18).

The failing set
---------------

``scripts/failing_set.tcl`` lists every setup endpoint of a stage's
database under a slack bound at SS, max-delay bounds included, with both
corners loaded and the placement estimate of the wires. After the tree and
its repair (``cts`` stage) it found none under +10 ps::

    failing_set: 0 endpoints under 10 ps at SS
    failing_set: 41 endpoints under 60 ps at SS

The 41 lie in ten groups, all inside the line stitch, the media clock, the
colour conversion, the reassembly controller and one lane:

.. list-table:: Endpoints under +60 ps at SS after the tree (run 17, ``cts`` stage)
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - stitch memory ``addr_in`` and ``ce_in`` from ``rd_ptr``
     - 9
     - +34.9
   * - ``u_line_stitch.rd_ptr``, ``words_left``, ``slice_left``
     - 18
     - +37.1
   * - ``u_media_clock.due`` from ``u_core_ctrl.cfg_ptp_time``
     - 2
     - +43.5
   * - ``u_ycocg_rgb.b_data``
     - 9
     - +47.8
   * - ``u_reasm_ctrl.look_d1``, ``look_late``
     - 2
     - +50.3
   * - ``u_lane.rep_count_q``
     - 1
     - +55.7

The routed layout then read +43.3 ps of setup at SS and +10.1 ps of hold at
FF in the sign-off::

    PASS  electrical   13 of 13 items passed, 543 s
    PASS  slack        42 of 42 items passed, 544 s
    figures: period_ns=1 setup_slack_ns=0.043284 hold_slack_ns=0.0101

Release 1.0's endpoints at 1 GHz
--------------------------------

The plan took its failing set from release 1.0's SS report: 130 endpoints
under 186.5 ps in about twenty groups. ``scripts/failing_groups.py`` groups
those endpoints of run 16's report by unit and register and looks each one up
in this run's sign-off report. The projection subtracts the 176.5 ps by which
the period shrinks. Every group that was projected to fail has between +63.8
and +244.4 ps at 1 GHz.

.. list-table:: Release 1.0's endpoints under 186.5 ps (run 16), projected and measured at 1.000 ns (run 17)
   :header-rows: 1

   * - unit
     - register
     - endpoints
     - run 16 (ps)
     - projected (ps)
     - run 17 (ps)
   * - ``g_engine[*].u_slice_engine.u_recon.component[*]``
     - ``loop_gradient``
     - 1
     - +131.7
     - -44.8
     - +144.6
   * - ``g_engine[*].u_slice_engine.chroma[*].u_vlc``
     - ``word0``
     - 39
     - +140.1
     - -36.4
     - +87.9
   * - ``u_substream_demux.g_lane[*].u_lane``
     - ``disp_adv``
     - 3
     - +143.2
     - -33.3
     - +121.5
   * - ``u_media_clock``
     - ``op_err``
     - 2
     - +147.1
     - -29.4
     - +137.9
   * - ``u_line_stitch``
     - ``state``
     - 3
     - +160.6
     - -15.9
     - +79.6
   * - ``g_engine[*].u_slice_engine.chroma[*].u_vlc``
     - ``word1``
     - 13
     - +165.3
     - -11.2
     - +112.6
   * - ``u_media_clock``
     - ``op_pred``
     - 7
     - +165.3
     - -11.2
     - +121.5
   * - ``u_substream_demux.g_lane[*].u_lane``
     - ``base_product``
     - 2
     - +165.4
     - -11.1
     - +117.2
   * - ``u_ycocg_rgb``
     - ``b_data``
     - 12
     - +167.9
     - -8.6
     - +67.8
   * - ``u_reasm_ctrl``
     - ``frag_start``
     - 2
     - +171.3
     - -5.2
     - +141.4
   * - ``u_media_clock``
     - ``due``
     - 2
     - +175.3
     - -1.2
     - +63.8
   * - ``g_engine[*].u_slice_engine.u_vlc_y``
     - ``word0``
     - 23
     - +175.8
     - -0.7
     - +93.3
   * - ``u_media_clock``
     - ``period_new``
     - 2
     - +176.3
     - -0.2
     - +126.3
   * - ``g_engine[*].u_slice_engine.u_vlc_y``
     - ``word1``
     - 10
     - +178.6
     - +2.1
     - +119.2
   * - ``u_reasm_ctrl``
     - ``due_complete``
     - 3
     - +179.5
     - +3.0
     - +153.4
   * - ``g_engine[*].u_slice_engine.u_recon``
     - ``left``
     - 1
     - +181.5
     - +5.0
     - +161.5
   * - ``u_ycocg_rgb``
     - ``a_data``
     - 1
     - +181.6
     - +5.1
     - +138.8
   * - ``u_reasm_ctrl``
     - ``base_product``
     - 1
     - +182.5
     - +6.0
     - +117.3
   * - ``u_substream_demux.g_lane[*].u_lane.g_fifo[*].u_fifo``
     - ``mem``
     - 1
     - +183.3
     - +6.8
     - +244.4
   * - ``g_engine[*].u_slice_engine.chroma[*].u_vlc``
     - ``predicted_size``
     - 1
     - +184.1
     - +7.6
     - +119.3
   * - ``u_media_clock``
     - ``locked_due``
     - 1
     - +186.2
     - +9.7
     - +130.2

Diagnosis
---------

The release's slack on these paths was not a property of their logic. The
flow repairs setup up to its 10 ps margin over the period it is given, and at
1176.5 ps it stopped on each path as soon as that was met. At 1000 ps
synthesis maps the same operators for the shorter clock, and the repair after
the tree and after global routing sizes and buffers the same paths further and
uses SLVT where it needs (1.9% of cells, against 1.8% in release 1.0). The
final cell area is 0.5% under release 1.0's (13,894.7 against 13,962.5 um2,
in the flow's own count). The reconstruction loop, the VLC
word alignment, the lane dispatch and the media clock's subtraction, which the
plan expected to need new adder forms or decoding, met 1 GHz with +87.9 ps or
more as synthesized from the frozen RTL.

So no RTL unit of the grade changes, no register group is added to the skew
schedule, and no timing exception is added. The grade's RTL is the frozen
RTL, and its netlist is proved equal to it by the equivalence job of the flow
(runs 18 and 19).

What failed
-----------

The check of the grade's abstract against release 1.0's
(``scripts/check_lef.py``) failed on this layout with 269 differences. Given
the grade's netlist, the pin placer put most pins on the same edges as in
release 1.0 but on other tracks. The
grade must fit release 1.0's slot, so run 18 places the pins from a table
taken from release 1.0's abstract.

Not checked in this run: everything of the sign-off except slack and
electrical, and the project's checks.
