Run 29: release 1.3 at both grades
==================================

Release 1.3 is release 1.2 with its scan chains ordered by clock branch,
lockup latches at the branch switches that launch from gated clusters, and
spare cells (runs 27 and 28). Both grades were built and signed off from one
clean clone with an empty build folder, with the release bars, and their views
built and checked in the same clone.

What was run
------------

- Commit c51285e: ``make signoff SIGNOFF_FLAGS=--release`` (850 MHz), 65
  minutes at 8 threads with the project checks, while a CI trial ran beside
  it. ``SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels``; every project check passed.
- ``make views`` (850 MHz) built every view, but the view check failed its six
  SDC checks on the 54 spare flops, whose clocks are tied by design (its
  tables all passed). Commit aa793af gives the view check the filter of the
  CI gate, and ``make view-check`` and ``make view-rehearsal`` on the same
  views then passed.
- ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--release`` failed electrical on 26
  pins of one ``scan_en`` net (slew 345 ps against 320 ps). Both modes hold
  ``scan_en`` constant, so the router's timer had taken no slew there. It was
  stopped. Commit 5ddb319 adds a round of limit repair with ``scan_en`` and
  ``scan_mode`` free to the ECO stage, which put one buffer on that net and
  resized one cell. The same clone, pulled to 5ddb319, rebuilt the 850 MHz
  layout from the ECO stage to the same final DEF byte for byte
  (SHA-256 c4f9305c...), so the 850 MHz sign-off above stands for it.
- Commit 5ddb319: ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--release``
  (final DEF SHA-256 4726d971...) gave ``SIGNOFF FAIL avtp_vdec_1ghz: 29
  passed; failed: record``, and every project check passed. The record held
  the wire length of run 28 from the router's own sum of the routed wires,
  581,691 um, against the sign-off's 594,210 um (tolerance 2%). Commit
  d9ea08e records the sign-off's own figures of both grades.
- Commit d9ea08e, same clone, same layout: ``make GRADE=1ghz signoff
  SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS avtp_vdec_1ghz: 30 passed;
  not applicable: frozen, antenna, rebuilt, levels``, and every project
  check passed again; the figures equal those of the first 1 GHz run. Then
  ``make GRADE=1ghz views`` in the same clone (below).

Excerpts of both grades' sign-off and project-check output are in
``runs/29_signoff_excerpts.txt``.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit c51285e
in 1,065 s and on commit c841731 in 998 s, each beside a running sign-off.

Results
-------

.. list-table:: Release 1.3 against release 1.2 (run 24), sign-off and project checks of this run
   :header-rows: 1

   * - figure
     - 850 MHz (1.2)
     - 1 GHz (1.2)
   * - setup at SS (ps)
     - +155.5 (+152.4)
     - +59.4 (+86.3)
   * - hold (ps)
     - +9.8 (+19.2)
     - +9.9 (+18.4)
   * - base group at SS (ps)
     - 280.5 to 313.2, mean 296.3, skew 32.7
     - 256.0 to 302.4, mean 279.1, skew 46.4
   * - scheduled groups from the base mean (ps)
     - sram -98.2 to -108.0, line -80.3 to -89.9
     - sram -98.3 to -112.6, line -83.3 to -88.7
   * - port-register latency SS / FF (ps)
     - 266.8 / 162.4 (267.0 / 161.2)
     - 261.6 / 158.1 (260.1 / 151.1)
   * - standard-cell power (mW)
     - 13.15 (13.12)
     - 15.01 (15.03)
   * - hold buffers at FF
     - 1,517, 0.95% (9,992, 5.93%)
     - 2,525, 1.60% (10,643, 6.26%)
   * - hold buffers on scan hops
     - 643 (9,052)
     - 672 (9,096)
   * - lockup latches
     - 53, 11.7 um2
     - 53, 11.7 um2
   * - spare cells
     - 864 in 54 clusters, 87.4 um2 (0.69%), worst row 22.70 um
     - 864 in 54 clusters, 87.4 um2 (0.68%), worst row 22.61 um
   * - SLVT share
     - 3.3% (2.3%)
     - 2.9% (2.7%)
   * - static IR drop
     - 0.69% (0.53%)
     - 0.83% (0.84%)
   * - global route overflow (tracks on edges)
     - 17 on 17 (8 on 8)
     - 29 on 29 (38 on 35)
   * - coverage, mutants
     - lines 97.6%, branches 96.3%; 93.3%, control 100%
     - lines 97.6%, branches 96.4%; 93.3%, control 95%

The scan hops at FF, from ``make scan-hops`` on the sign-off's parasitics
(850 MHz):

==============  ======  ========  =======  ============  ===========  ===============
class           hops    buffered  buffers  slack (ps)    derate loss  without buffers
==============  ======  ========  =======  ============  ===========  ===============
same leaf       14,513  0         0        28.3 / 9.8    0.1          28.3 / 9.8
same branch     5,070   566       572      26.1 / 13.3   4.0          24.2 / -2.0
other branch    54      1         2        33.7 / 21.8   13.9         33.1 / -2.8
scan input      32      28        69       42.6 / 25.0   ..           2.6 / -37.4
scan output     32      0         0        99.1 / 63.3   ..           99.1 / 63.3
==============  ======  ========  =======  ============  ===========  ===============

The chains hold 54 branch switches and 5,124 cluster switches at 850 MHz
(release 1.2: 2,267 and 11,252). Of the 54 hops between branches, 53 pass
through a latch (slack is the worse of the flop-to-latch and latch-to-flop
checks) and one, from the port registers to the ungated tree, has two hold
buffers. The latches launch from the inferred gates of ``core_clk`` (21),
of the two engines (10 and 7), of ``rx_clk`` (4) and ``ppi_clk`` (1), and
from the engines' own trees (5 and 5).

At 1 GHz the hops hold 1 buffer on one leaf, 579 within a branch, none between
branches and 92 at the scan inputs, with 54 branch switches and 4,682 cluster
switches (release 1.2: 2,130 and 10,993). Its 53 latches take 11.7 um2.

The standard-cell power is ``power_mw`` less ``macro_power_mw``; at 850 MHz
it splits into 7.04 mW sequential, 5.33 mW clock, 0.78 mW combinational and
1.23 mW of leakage (release 1.2: 7.02, 5.25, 0.85 and 1.23 mW), with the
macros at 36.87 mW (36.87).

Views and rehearsal
-------------------

``view-check: PASS`` with 12 of 12 tables at 850 MHz, and ``view-rehearsal:
PASS``: every slack positive at SS and FF, flat and through the model, with the
top's clock at the latency of this run's table. Through the model, hold at
``ppi_tx_ready_hs`` reads up to 13.13 ps better than flat and APB input setup
up to 88.04 ps better, as in run 26. At 1 GHz ``make GRADE=1ghz views``
(commit d9ea08e, same layout) gave ``view-check: PASS`` with 12 of 12
tables and ``view-rehearsal: PASS``, the model reading hold at
``ppi_tx_ready_hs`` up to 16.95 ps and APB input setup up to 68.81 ps better
than flat. Both rehearsals clock the top at this run's latency table.

Checks seen to fail
-------------------

On the 850 MHz release layout, ``make spare-check SPARE_DROP_CLUSTER=29``
failed (a row point 41.84 um from the nearest cluster), ``make scan-shift
SCAN_TIE_LATCH=first`` failed (``scan_lockup_0_0`` clocked from ``1'b1``,
chain 0 wrong in 709 of 1,406 cycles), and ``make scan-hops`` with
``HOPS_MAX_BUFFERS=100`` failed on the trial layout of run 28 (643 buffers
over 100).

What was not run or stays open
------------------------------

- The power of the revision was checked on the final candidate layouts with
  the sign-off's power check (run 28), not on the tree-stage database, where
  the sign-off's extraction finds no routed net.
- The 850 MHz sign-off ran at commit c51285e. Its layout is byte for byte that
  of the release commit, but its whole sign-off was not run again there.
- The hold slack is some 10 ps less than release 1.2's at both grades.

The layout picture of the 850 MHz grade is ``runs/29_final_layout.png``.
