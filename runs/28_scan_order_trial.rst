Run 28: first layouts with the chains ordered by branch, the lockup latches and the spares
==========================================================================================

We laid out both grades with the fixes of run 27 and the spare cells, and read
the results with the sign-off before the release run. The runs below were made
in the working build folder, not in a clean checkout, on the layouts of
commit ed907d4. The 850 MHz layout rebuilds byte for byte from the release
commit; the 1 GHz one gained one buffer on a ``scan_en`` net there (run 29).

What the runs found
-------------------

- A whole sign-off at 850 MHz on an earlier layout (commit 131e729, before the
  tie-high spares and the latch fix below): ``SIGNOFF FAIL avtp_vdec: 29
  passed; failed: record``. The record failed only on the cell area (12,668
  against release 1.2's 13,212 um2) and the wire length (601,790 against
  580,924 um), which moved with the layout. Structure passed with the 53
  lockup latches listed. Of the project checks, ``make scan-shift`` failed on
  10 latches behind the engine gates, which the tree builder had hung on a
  leaf beside their launching flop's own. The tree stage now moves each
  latch back to its flop's leaf.
- The sign-off's extraction of the 1 GHz layout at commit d22d85a left 1,250
  clock nets without parasitics. The inferred gates had taken readable names
  without the escapes that their registers' names carry (``g_lane[0]``
  against ``g_lane\[0\]``), so the extraction read them as other
  instances. The names now keep the escapes (commit 131e729).
- A hazard of the build, seen in the same run: ``make lef-check`` in the
  project checks depends on the final database, so a flow file edited while
  the sign-off ran was rebuilt under the remaining checks, and
  ``make scan-hops`` then failed on parasitics that no longer matched
  (6,173 drivers partly annotated). A release run from a clean checkout does
  not edit its inputs, so it can't meet this.

Figures of the candidate layouts
--------------------------------

Slack and power are the sign-off's own (``signoff run ... --only
slack,power``); hold buffers by the router's count of ``hold<N>`` cells and
``make scan-hops`` on the sign-off's parasitics.

=========================================  ==============  ==============  ==============  ==============
figure                                     850 MHz 1.3     850 MHz 1.2     1 GHz 1.3       1 GHz 1.2
=========================================  ==============  ==============  ==============  ==============
setup at SS (ps)                           +155.5          +152.4          +59.4           +86.3
hold (ps)                                  +9.8            +19.2           +9.9            +18.4
standard-cell power (mW)                   13.15           13.12           15.01           15.03
hold buffers                               1,517 (0.95%)   9,992 (5.93%)   2,525 (1.60%)   10,643 (6.26%)
hold buffers on scan hops                  643             9,067           672             9,172
hops between branches                      54              2,267           54              2,130
lockup latches                             53              0               53              0
spare cells                                864, 87.4 um2   none            864, 87.4 um2   none
global route overflow (tracks on edges)    17 on 17        8 on 8          29 on 29        38 on 35
=========================================  ==============  ==============  ==============  ==============

Standard-cell power is ``power_mw`` less ``macro_power_mw``. At 850 MHz it
splits into 7.04 mW sequential, 5.33 mW clock, 0.78 mW combinational and
1.23 mW of leakage (release 1.2: 7.02, 5.25, 0.85 and 1.23). The hold
buffers now take 0.02 mW, the latches 0.007 mW and the spares nothing
measurable. The power bars of the revision (13.4 and 15.3 mW) are met on
these layouts, so the release run was started without a change.

The 1 GHz grade's setup slack fell by 27 ps, with no path near zero; its
global route overflow fell from 38 to 29 tracks, and the detailed router ends
with no violation at both grades. The hold slack is some 10 ps less than
release 1.2's at both grades, because the scan hops no longer carry the
margin that the shift ECO bought on every hop. At 1 GHz the functional hold
buffers inside ``core_clk`` rose to 1,509 (release 1.2: 1,030), most at the
reassembly buffer's registers behind the early SRAM clocks; they were not
reduced further.

The figures of this run went into ``runs/signoff.csv`` as the record that the
release run is compared with. The wire length there was the router's sum of
the routed wires of each layout, which read 601,553 um on the layout whose
sign-off read 601,790 um, but 2.1% under the sign-off's figure on the 1 GHz
layout, which failed the record in run 29. The record now holds the release
run's own figures.
