Run 26: rehearsal of release 1.2's hand-off views in a top of flip-flops
========================================================================

``make view-rehearsal`` (commit 4e46157, which adds it) was run in the clone
of run 25 on the views that run 25 built from commit b3032c8, once for each
grade (``make view-rehearsal`` and ``make GRADE=1ghz view-rehearsal``); the
views and layouts are those of release 1.2. Each took about 5 seconds: four
timing sessions (SS and FF, the block flat and as its model) of the router's
timer.

The top has 277 kit flip-flops, one on each bit of the 7 timed port groups,
clocked at the mean port-register latency of the level's generated latency
table (sign-off run 24): ``core_clk`` 267.0 ps at SS and 161.2 ps at FF for
850 MHz, 260.1 and 151.1 ps for 1 GHz.

Result
------

Both grades: ``view-rehearsal: PASS``; every setup and hold slack through each
group is positive, flat and through the model::

    850 MHz
    view_rehearsal: the model reads setup slack at most 93.98 ps better than flat (apb_in, SS)
    view_rehearsal: the model reads hold slack at most 13.10 ps better than flat (ppi_ready, SS)
    view_rehearsal: PASS
    1 GHz
    view_rehearsal: the model reads setup slack at most 62.55 ps better than flat (apb_in, SS)
    view_rehearsal: the model reads hold slack at most 18.86 ps better than flat (ppi_ready, SS)
    view_rehearsal: PASS

850 MHz (flat / model, ps):

===========  ===================  ===================  ===================  ===================
group        setup SS             hold SS              setup FF             hold FF
===========  ===================  ===================  ===================  ===================
rx_axis      6082.64 / 6082.39    162.85 / 162.49      6230.25 / 6230.10    67.65 / 67.28
ptp_time_ns  807.71 / 806.85      203.83 / 204.14      983.73 / 983.08      84.41 / 84.71
ppi_ready    2017.20 / 2026.15    161.97 / 175.07      2307.65 / 2312.33    69.75 / 76.76
apb_in       8602.63 / 8696.61    168.55 / 166.68      9339.25 / 9382.04    69.90 / 67.96
ppi_out      2387.29 / 2386.41    82.65 / 83.03        2515.18 / 2514.39    32.45 / 32.85
apb_out      9668.81 / 9662.33    63.29 / 64.95        9827.37 / 9824.95    21.92 / 23.49
irq          9752.55 / 9746.38    103.46 / 108.36      9876.24 / 9870.77    38.74 / 44.30
===========  ===================  ===================  ===================  ===================

1 GHz (flat / model, ps):

===========  ===================  ===================  ===================  ===================
group        setup SS             hold SS              setup FF             hold FF
===========  ===================  ===================  ===================  ===================
rx_axis      6084.96 / 6084.92    160.64 / 160.36      6231.61 / 6231.62    66.25 / 65.95
ptp_time_ns  651.37 / 649.53      184.60 / 184.59      818.10 / 817.62      75.28 / 75.22
ppi_ready    2000.75 / 2009.79    165.15 / 184.01      2318.55 / 2323.29    67.55 / 76.98
apb_in       8572.08 / 8634.63    172.38 / 170.26      9312.59 / 9342.89    72.19 / 70.05
ppi_out      2347.07 / 2345.55    90.12 / 90.50        2500.94 / 2499.79    35.03 / 35.44
apb_out      9707.21 / 9700.71    67.23 / 69.34        9844.11 / 9841.25    27.86 / 30.04
irq          9744.56 / 9738.90    116.80 / 121.11      9867.08 / 9862.20    44.65 / 49.49
===========  ===================  ===================  ===================  ===================

Why the model reads better at two groups
----------------------------------------

The router's timer, timing flat, adds a delay for inputs of one gate that
switch on the same edge, and prints it in its delay report (its words are in
``tools/README.rst``). With the top's flip-flops launching every bit on one clock edge:

- the four ``ppi_tx_ready_hs`` bits meet in ``_069928_`` (an ``OR5x1``),
  whose rise from each of them is 12.7 to 12.8 ps faster (-12.68 ps on the
  28.67 ps arc from pin A), which shortens the hold path to
  ``u_csi2_tx.rearmed``;
- ``apb_psel`` and the address bits meet in ``_100071_`` (``OA332x1``) and
  the AND gates after it, each 13 to 30 ps slower than in the block's own
  timing (+25.89 ps at ``_100071_``), which lengthens the setup path to ``u_apb_regs.prdata[10]``.

The same block timed alone, with input delays on its ports, shows no such
term, which is why the Liberty check of the views (a trivial top with input
delays) found the model within 5 ps of flat timing.
The Liberty model can't hold it, as the timer itself warns when it reads
the model in the top. The integration notes give the margin
to keep (20 ps of hold at ``ppi_tx_ready_hs`` through the model).

What else was tried
-------------------

- OpenROAD's ``sta`` (3.1.0) timed the same flat top with the port nets left
  unannotated: 0.22 fF on the net of a ``ptp_time_ns`` bit where the router's
  timer read 2.20 fF, so the launching flip-flop was 19 ps faster and the
  ``ptp_time_ns`` hold slack read 167.46 ps against 203.83 ps (another bit
  was the worst). Its APB setup slack, without the switching term, was
  8698.87 ps, within 2.3 ps of the model. The rehearsal therefore runs in the
  router's timer.
- The rehearsal was seen to fail with ``REHEARSAL_OFFSET=400`` (the top's
  clock 400 ps late; every output hold failed at SS and FF, for example
  ``FAIL FF apb_out hold: flat slack -378.08 ps``) and with a latency table
  that doesn't exist (exit 2).

From a clean clone
------------------

A fresh clone of commit 4b88c41 with an empty build folder ran ``make views
THREADS=4`` (the layout, the sign-off's extraction, the views, their check and
the rehearsal) in 15 minutes beside CI: ``view-check: PASS`` and
``view-rehearsal: PASS`` with the same largest differences (93.98 ps setup,
13.10 ps hold). Then ``make GRADE=1ghz views THREADS=8`` in the same clone
took 11 minutes: ``view-check: PASS`` and ``view-rehearsal: PASS`` (62.55 ps
setup, 18.86 ps hold). CI (``.ci/run``) on the same commit, in a fresh clone
with an empty HOME, passed in 903 seconds.

Not run
-------

- The top has no wiring and no parasitics of its own; the chip's own top,
  with its clock tree and wires, was not available.
- Shift mode was not rehearsed (the scan ports are the tester's).
