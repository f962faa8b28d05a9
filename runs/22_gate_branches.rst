Run 22: gate branches, a padded star beside the clock port
==========================================================

The gates of run 21 are cloned by location after the timing-driven placement:
each enable's registers are cut into clusters of at most 20 within 25 um, each
with a gate of its own beside them (781 gates from synthesis became 813 to
873, by run). Before the tree, the inferred gates of each clock net move onto
a branch of their own: behind an engine gate a copy of that gate, elsewhere a
root buffer. The two engine gates are branches too. The tree builder builds
the trunk and every branch apart (``-clk_nets``), and the branches then join.

Three ways of joining
---------------------

.. list-table:: Core_clk at the tree stage and at sign-off (SS)
   :header-rows: 1

   * - join
     - tree stage base group (ps)
     - sign-off base group (ps)
     - port registers (ps)
     - sign-off hold
   * - branch roots on trunk nets (commit 85f7c70)
     - 267.1 to 365.4
     - 261.0 to 377.9, skew 116.9
     - 305.1
     - not run
   * - root buffer beside the port, pads behind each root, roots among their
       registers
     - 282.9 to 307.8
     - 266.7 to 308.4, skew 41.7
     - 269.1
     - 282 ends miss at FF, worst -18.4 ps
   * - as above, every root beside the port (commit 1a81031)
     - 276.6 to 308.9
     - 271.3 to 338.6, skew 67.3
     - 259.8
     - 4 scan-input ends miss in ``shift`` at FF, worst -4.2 ps

On trunk nets the branches loaded the pad chain ahead of the trunk, so the
trunk came out later than it was padded for. With one root buffer beside the
port feeding the trunk's root and every branch root, and pads placed between a
root and its branch, each root's own output stays early for the macros
(which landed within 9 ps of their targets), and the first pad's size trims
each branch to one target.

With the engine gates and their copies among their registers, the root
buffer's net ran over the core. The router's timer read that net at 37 fF and
32 ps of wire, the sign-off at 12 fF, so at FF the flow saw an engine copy's
gate 40 ps later than the sign-off did and its hold repair missed 282 ends
(engine registers into the demultiplexer's FIFOs on the scan hops)::

    fail hold/func/FF: -0.018403 ns (at least 0), g_engine[0].u_slice_engine.chroma[1].u_vlc.word1[20]$_DFFE_PP_/QN
      to u_substream_demux.g_lane[0].u_lane.g_fifo[2].u_fifo.mem[112]$_DFFE_PP_/SI; 282 of 40941 endpoints miss

With every root beside the port the net is short and both timers agree on it;
functional hold then passed at every corner. The last four misses are scan
inputs into gated branches in ``shift`` at FF, which the shift ECO now repairs
with a margin of 20 ps in place of 8. The sign-off's netlist reader also
stopped on a root buffer named like its net, so buffers and nets are now
named apart.

Sign-off slack of the last join (``--only slack,electrical``): setup +69.7 ps
(SS), functional hold +9.7 ps (FF), hold in ``shift`` -4.2 ps (FF), electrical
pass.

Not done in this run: the whole sign-off, power and the speed grade.
