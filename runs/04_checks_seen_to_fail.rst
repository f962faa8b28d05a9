Run 04: the flow's checks on bad inputs
=======================================

Each check of the flow was run once on an input made bad on purpose, in a
scratch copy, to see it fail.

Floorplan check
---------------

On the placed stub, where the check passed (``PASS (0 failures)``), one
line-buffer macro of engine 0 was turned from S (R180) to N (R0) in a copy of
the DEF::

   - gen_engine\[0\].u_line_a.u_sram fakeram_256x64 + FIXED ( 105840 138360 ) N ;

   check_floorplan: FAIL gen_engine[0].u_line_a.u_sram: orientation N in the north row turns its clock pin away from the middle
   check_floorplan: FAIL gen_engine[0].u_line_a.u_sram: clock pin does not face the middle of the die
   check_floorplan: FAIL engine 0 line buffers do not face each other
   check_floorplan: FAIL (3 failures)

The exit code was 1. The same edit on the full design's DEF adds the same three
failures to those of the chain lengths.

Gate
----

A copy of the constraints with ``rx_axis_tuser`` misspelled in the AXI input
list::

   gate: func: FAIL sdc: [WARNING STA-0366] port 'rx_axis_tusr' not found. Near it: rx_axis_tuser.

The exit code was 1. The crossing bounds that covered no path (run 03) were
the gate's first real failure.
