Run 02: strap pitches of the power grid
=======================================

The first grid had M5 and M6 straps every 10.8 um and M7 straps every 21.6 um.
A static analysis of the placed stub at TT, with 0.1 toggles a cycle on the
inputs, gave 78 mW and a drop over the 3% limit::

   Worstcase IR drop: 2.47e-02 V
   Percentage drop  : 3.53 %

Halving the pitches (M5 and M6 at 5.4 um, M7 at 10.8 um) took it to 0.78% on
the same placement, for about 7% of the M5 tracks, 14% of M6 and 12% of M7.

.. list-table::
   :header-rows: 1

   * - M5, M6, M7 pitch (um)
     - VDD drop
     - VSS rise
   * - 10.8, 10.8, 21.6
     - 3.53%
     - 3.53%
   * - 5.4, 5.4, 10.8
     - 0.78%
     - 0.74%

On the full design (run 03) the same analysis with 0.2 toggles on every net
reads 0.35% everywhere but beside the two engine clock gates, which each drive
all the flops of their engine before the clock tree is built (13.8% there).
The drop that counts is the one after the clock tree, with the workload's
activity. It was not run yet.
