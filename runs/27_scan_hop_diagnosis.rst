Run 27: the scan hops of release 1.2 and their hold buffers
===========================================================

Release 1.2 carries 9,992 hold buffers at 850 MHz and 10,643 at 1 GHz, of which
9,052 and some 9,100 sit on scan hops. We walked every chain of release 1.2's
final layouts (run 25's clean clone of commit b3032c8, both grades) with the new
``make scan-hops`` on the sign-off's own parasitics of run 25, at FF and at SS,
in shift mode and again in functional mode (``HOPS_MODE=func``). Each hop joins a
launching and a capturing flop; it is classed by the net on the two clock pins
(same leaf), by the element below the clock's root buffer on the two clock paths
(same branch) or neither (other branch). The slack without buffers is an
estimate, the slack less the delay of the hop's hold buffers.

Functional mode reads the same slack on every chain hop as shift mode, because
the kit's scan flop checks hold at SI whatever the scan enable, and the two modes
share the clocks and the 8 ps of hold uncertainty. Only the scan inputs and
outputs drop out there (the inputs are held constant, the outputs have no hold
check). The buffers therefore came from both the functional repairs (tree stage
and routed ECO) and the shift ECO.

Result
------

850 MHz at FF (ps, mean / min):

==============  =====  ========  =======  ===========  ============  ===========  ===========  ===============
class           hops   buffered  buffers  slack        common path   derate loss  skew         without buffers
==============  =====  ========  =======  ===========  ============  ===========  ===========  ===============
same leaf       8,385  657       657      29.0 / 19.7  164.3 / 96.3  0.1          23.7         27.9 / 9.1
same branch     8,985  4,613     4,778    29.4 / 19.2  134.6 / 44.6  3.6          25.5         21.0 / -3.0
other branch    2,267  2,054     3,551    34.1 / 21.8  24.1 / 22.4   13.3         24.0         8.2 / -26.7
scan input      32     29        81       39.1 / 23.0  ..            ..           ..           -2.4 / -35.5
==============  =====  ========  =======  ===========  ============  ===========  ===========  ===============

At SS the derate loss is 0.1, 5.5 and 21.2 ps for the three classes, and the
slack without buffers 75.1 / 25.2, 63.3 / 6.6 and 42.2 / -19.6 ps. 1 GHz reads
alike: 527, 4,968 and 3,595 buffers in the three classes, derate loss 0.1, 3.7
and 13.3 ps at FF, slack without buffers 27.2 / 11.2, 20.9 / -8.1 and
8.7 / -19.1 ps. The skew column is the late capture less the early launch, so
it holds the pessimism of the shared path as well, which the timer credits back.

Cause
-----

- Hops between branches are 11% of the hops and hold 39% of the buffers. Their
  two flops share only about 24 ps of clock path (the root buffer beside the
  port), so the 5% derates take 13 ps at FF and 21 ps at SS from the rest, and
  these hops miss without buffers by up to 27 ps. The stitch by location,
  before the gates are cloned, makes 2,267 such hops at 850 MHz where the
  branches present in a chain need at most six.
- Hops within one branch lose 3.6 ps to the derates and hops on one leaf none;
  without their buffers they stay at or above -3 and +9 ps. Their 5,400 buffers
  were bought for margins: 16 ps in the functional repairs (8 ps of margin over
  the 8 ps of uncertainty) and 28 ps in the shift ECO, whose 20 ps margin
  served the scan inputs but was applied to every hop.
- A tree change (shared regional taps for the gate branches) would lift the
  common path of the other-branch class, but the order removes almost all of
  that class at no cost to the tree, and a latch clears the rest.

Fix, taken into the place stage
-------------------------------

- Each chain keeps its flops and takes them branch by branch, gated branches
  first and the ungated tree last, cluster by cluster in location order.
- A ``DLLx1`` lockup latch on the launching flop's own clock net at each branch
  switch that launches from a gated cluster; a switch from the ungated port
  registers keeps buffers.
- The shift ECO keeps its 20 ps only at the chains' first flops (as clock
  uncertainty on their clock pins); the hops take the functional margin.

Reports: ``build/checks/scan_hops/summary.txt`` and ``build/checks/scan_hops_func/summary.txt``
of each grade. What was not done: the classification reads the sign-off's
parasitics with the router's timer, one corner a session, not the sign-off's own
timing reports.
