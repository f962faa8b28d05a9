Run 06: the skew schedule met, and the whole sign-off recorded
==============================================================

The second routed layout takes the RTL of commit 875ed46 and the flow of
commit 80b2e59: the ``scan_en`` tree buffers named apart from their nets, the
SRAM group scheduled at 105 ps before the base mean, and the macro clocks
aimed 12 ps early for the routed wires. The whole sign-off ran with
``--record`` into ``build/signoff/full`` in 21.5 minutes at 8 threads, and
``make signoff`` then ran the project's checks on its parasitics.

.. figure:: 06_final_layout.png

   The final layout: banks in the west-middle, line buffers on the north and
   south edges, the stitch memory in the north-east corner.

Cause and fix
-------------

In run 05 the sign-off's parasitics put the SRAM macros 99 to 105 ps before
the base mean, where the tree stage had placed them at 115 ps on the
placement estimate. The banks and the stitch memory hang on the first level
of the tree (93 ps at SS), which is the earliest net that can carry their long
wires, so 115 ps on the routed layout would need a trunk of their own. We
scheduled the group at 105 ps, which still gives about 59 ps at FF against the
58 ps of hold and uncertainty, and had the tree stage aim 12 ps early. A
trial with a second buffer at the tap, fed from the root, loaded the engine
clock gates and made the line buffers 20 ps later, so it was dropped.

.. list-table::
   :header-rows: 1

   * - group (target from the base mean)
     - run 05
     - run 06
   * - sram (-115, then -105)
     - -99.3 to -105.0 ps, 2 fail
     - -108.0 to -116.3 ps, pass
   * - line (-80)
     - -68.0 to -70.4 ps
     - -79.3 to -82.6 ps, pass
   * - base group at SS
     - 273.7 to 309.5 ps, skew 35.8
     - 264.9 to 290.8 ps, skew 25.9, pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (sign-off)
     - +133.7 ps (func SS)
   * - hold slack, worst mode and corner (sign-off)
     - +12.9 ps (FF, both modes), +30.3 ps at SS
   * - clock latency and skew (sign-off)
     - 256.0 ps, 24.2 ps; port registers within 11.4 ps of the mean
   * - setup and hold at SS, FF (flow's own extraction, final)
     - +126.3 / +30.9 ps, +545.6 / +13.0 ps, TNS 0
   * - global route overflow
     - 1 gcell edge 1 track over the adjusted capacity, with free tracks
   * - router violations, DRC, LVS
     - 0, pass on 92 of 460 windows, pass
   * - cells, cell area, utilization
     - 90,133, 13,928 um2, 59.0% (core 216.00 x 187.92 um)
   * - SLVT cells
     - 952 (1.1%)
   * - hold buffers
     - 1,958, 162 um2 (1.2% of the cell area), 431 of them from the shift ECO
   * - core_clk mean latency at the port registers (``ptp_time_ns``)
     - 254.1 ps at SS, 160.6 ps at FF
   * - mean latency at all registers, as the SDC counts it
     - core 256.0, rx 148.6, ppi 156.5, apb 149.5 ps at SS
   * - largest clock-path slew
     - 104.7 ps at SS, 98.1 ps at FF (at a leaf buffer input of ``ppi_clk``)
   * - static IR drop at TT, 0.2 toggles a cycle, macros left out
     - 0.72% on VDD, 0.71% on VSS (66.6 mW)

The IR figure is our own estimate in a scratch session
(``analyze_power_grid`` fed at the M7 straps), since the sign-off's power and
drop checks need the workload bench.

Clock findings at the macros
----------------------------

Latency of each macro clock pin at SS (late, with derates) against its
target, the worst hold slack at its inputs at FF, and the worst slack of its
read paths at SS, on the routed layout with the sign-off's parasitics. After
the tree, at the placement estimate, the worst FF hold slack at the macro
inputs was +47.8 ps (stitch memory), and no hold buffer stood at a macro
input.

.. list-table::
   :header-rows: 1

   * - macro
     - clock at SS (ps)
     - target (ps)
     - input hold at FF (ps)
     - read setup at SS (ps)
   * - RA0, ``u_reasm_buffer.g_bank[0]``
     - 168.6
     - 171.6
     - +50.2
     - +890.2
   * - RA1
     - 161.7
     - 171.6
     - +53.0
     - +894.9
   * - RA2
     - 166.6
     - 171.6
     - +51.0
     - +867.9
   * - RA3
     - 160.3
     - 171.6
     - +51.6
     - +876.0
   * - stitch memory
     - 167.2
     - 171.6
     - +46.4
     - +680.2
   * - engine 0 line buffer 0
     - 196.9
     - 196.6
     - +45.7
     - +896.3
   * - engine 0 line buffer 1
     - 197.3
     - 196.6
     - +44.6
     - +894.8
   * - engine 1 line buffer 0
     - 194.4
     - 196.6
     - +43.1
     - +897.0
   * - engine 1 line buffer 1
     - 194.0
     - 196.6
     - +42.6
     - +894.4

Hold buffers at the macro inputs: none, after the tree and on the final
layout. Every ``core_clk`` sink is within 350 ps at SS with the 5% late
derate (latest 290.8 ps). The tightest path into a macro is the stitch
memory's, with +238 ps of setup at SS.

What failed
-----------

The run ended ``SIGNOFF FAIL`` with 16 checks passed: lock, size, placement,
grid, lvs, macros, parasitics, electrical, slack, corners, routing, drc,
exceptions, clocks, constrained and sdc. record wrote ``runs/signoff.csv``.
The project's checks passed::

   check_clocks: PASS (0 failures)
   check_cells: PASS (0 failures)

What still fails is outside the layout, in the configuration and design file:

- design, bench, coverage, mutants, gatesim, power, ir and goals: the design
  file names no bench (``the design's bench needs "top" and "files"``).
- equiv and rtl: the scan chains are compared as logic, 32 scan outputs and
  19,669 registers' next states, since the configuration has no
  ``[[inserted]]`` entry (``scan_en`` held at 0, ``scan_in*`` and
  ``scan_out*`` added after synthesis, at layout).
- structure: 9 unread inputs (``apb_paddr[1:0]``, ``apb_pprot[2:0]`` and 4
  more) are not listed under ``[[allow]]``.
- crossings: 9,769 crossings have no ``[[crossing]]`` entry; the check
  proposes synchronizer and reset entries.

Not checked: power and IR by the sign-off, the views against a top, and the
shift-mode figures of the project's checks (they read the functional SDC).
