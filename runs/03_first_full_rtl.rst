Run 03: the full RTL to the placed design
=========================================

The first runs on the full RTL went through every stage and the CI gate but
the floorplan check. The RTL was still moving, and the figures are those of
the last consistent run (``make gate equivalence early check_floorplan`` on
one synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, registers
     - 81,140, 19,629
   * - cell area after synthesis, macros
     - 11,923 um2, 9,831 um2
   * - core, die
     - 216.00 x 187.38 um, 220.32 x 191.70 um
   * - utilization at synthesis, placed
     - 53.7%, 58.1%
   * - cells placed, buffers among them
     - 86,750, 3,360
   * - setup WNS, TNS at SS (ideal clocks)
     - +24.2 ps, 0
   * - hold WNS at SS (ideal clocks)
     - +22.0 ps
   * - global placement overflow
     - 0.099
   * - time, synthesis to placed, at 8 threads
     - about 45 s

Three things were mended on the way.

- place_macro moves a macro to put its M4 pins on tracks, and for the flipped
  north row that took the macros 36 nm past the core top (105.576 for 105.540
  um). The floorplan now steps such a macro back by one M4 pitch until it lies
  inside the core.
- The gate found that the bounds between rx_clk and ppi_clk covered no path::

     gate: func: FAIL exception: the crossing bound from rx_clk to ppi_clk covers no path
     gate: func: FAIL exception: the crossing bound from ppi_clk to rx_clk covers no path

  The two domains only meet through the core, so that pair has no bound now,
  and the gate fails if a path between them ever appears.
- The floorplan check lost two chains where repair had put an inverter pair
  (``INVxp33``, ``CKINVDCx20``) between a QN and the next SI. It now follows
  every cell with one input A and an output Y.

What still fails
----------------

The design has 19,621 scan flops, and 24 chains of at most 800 hold 19,200.
The split that keeps the longest chain shortest gives the core 19 chains of
up to 855 flops::

   check_floorplan: FAIL chain 0: 855 flops, over 800
   ...
   check_floorplan: FAIL (19 failures)

.. list-table::
   :header-rows: 1

   * - clock
     - scan flops
     - chains
     - longest chain
   * - core_clk
     - 16,240
     - 19
     - 855
   * - rx_clk
     - 2,019
     - 3
     - 673
   * - ppi_clk
     - 662
     - 1
     - 662
   * - apb_clk
     - 700
     - 1
     - 700

Either the core loses about 1,040 flops (19 chains) or rx loses 420 and the
core 240 (20 core chains and 2 rx chains), or the chain count grows.

Worst setup paths after placement
---------------------------------

At SS with ideal clocks, estimated wires and 35 ps of uncertainty. The paths
run from the entropy decoders into rate control in both engines.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - 24.2
     - ``g_engine[1].u_slice_engine.u_vlc_y.size[1]``
     - ``g_engine[1].u_slice_engine.u_rate.fullness[6]``
   * - 29.6
     - ``g_engine[1].u_slice_engine.u_vlc_y.size[1]``
     - ``g_engine[1].u_slice_engine.u_rate.q[2]``
   * - 36.1 to 56.3
     - ``g_engine[1].u_slice_engine.u_vlc_y.size[1]``
     - ``u_rate.q[0]``, ``q[1]`` and ``fullness[0..10]`` of engine 1 (12 ends)
   * - 79.4 to 80.4
     - ``g_engine[0].u_slice_engine.chroma[0].u_vlc.group_header[1]``
     - ``g_engine[0].u_slice_engine.u_rate.fullness[1..5]``
   * - 87.7
     - ``u_line_stitch.written[11]``
     - ``u_line_stitch.rd_ptr[10]``

Synthesis estimated these paths 59 ps short of the period (FLOW-040). They
keep 24 ps after placement only because the clocks are still ideal: the tree
and its derates will take more than that.

Checks
------

- ``make gate``: both modes clean (9 macros, no loose supply pin).
- ``make equivalence``: equivalent, with ``scan_en`` held at 0 and the scan
  outputs off both sides.
- ``make early``: SIGNOFF PARTIAL, with lock, placement, exceptions,
  constrained and sdc passed (about 4 minutes).
- Not run: clock tree, routing, IR after the tree, hold at FF.
