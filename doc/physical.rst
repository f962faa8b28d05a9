Physical design
===============

``avtp_vdec`` is laid out flat in ASAP7 with its nine SRAM macros placed by
hand from the data flow, which runs west to east: the listener and the rx FIFO
take the AXI4-Stream at the west edge, the reassembly banks sit in the
west-middle, the demultiplexer and the two slice engines fill the middle, and
the stitch memory, colour conversion and packetizer end at the east edge with
the PPI. The flow is a make target for each stage (``make place``), and its
scripts live in ``flow/``, its settings in ``flow/settings.tcl`` and the
constraints in ``constraints/``. ``tools/README.rst`` says which tool runs each
step.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - ``synth``
     - ``synth/netlist.v``
     - SS netlist in RVT and LVT, and the table of wrapper instances
   * - ``floorplan``
     - ``floorplan``
     - core from the cell area, macros, rows and taps, blockages, pins
   * - ``pdn``
     - ``pdn``
     - M1/M2 rails, M5, M6 and M7 straps, M5 straps over the macros
   * - ``scan_swap``
     - ``scan_swap``
     - every ``DFFHQN`` becomes the ``SDFH`` of its drive, SE on ``scan_en``
   * - ``global_place``
     - ``global_place``
     - a first placement by wire length, for the stitch
   * - ``scan_stitch``
     - ``scan_stitch``
     - 32 chains by location, and the ``scan_en`` buffer tree
   * - ``place``
     - ``placed``
     - port buffers, timing-driven placement, ``repair_design``, legalization
   * - ``cts``
     - ``cts``
     - scan input buffers, four clock trees, the macro clocks by the skew
       schedule, setup and hold repair
   * - ``global_route``
     - ``global_route``
     - global routing, repair on the routes, incremental reroute
   * - ``route``
     - ``routed``
     - detailed routing on M2 to M7
   * - ``eco``
     - ``eco``
     - macro clock trim, setup and hold ECO on the routed design, functional
       constraints
   * - ``eco_shift``
     - ``eco_shift``
     - hold ECO under the shift constraints
   * - ``final``
     - ``final``
     - fillers, the final DEF and netlist
   * - ``gds``
     - ``final.gds``
     - the final DEF merged with the cells' layouts
   * - ``views``
     - ``build/flow/views``
     - LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS

Every stage writes its database as ``.odb`` for the next stage and as DEF for
the sign-off and the pictures, under ``build/flow/stages``. A stage runs again
only when the content of one of its inputs changes: each has a stamp file with
the SHA-256 of its scripts, settings, constraints and the database before it,
which is rewritten only when a hash differs. The stages from ``cts`` on also
read ``flow/late_settings.tcl``, ``flow/late_stage.tcl`` and the skew schedule
``flow/skew_schedule.tcl``, and load the SS and FF corners together.

``make ci-flow`` runs the stages and then the CI gate:

- ``make gate`` reads the placed design with each mode's SDC and fails on a
  name that matches nothing, an unconstrained endpoint, an unclocked register,
  a crossing bound that covers no path or a clock pair with paths and no bound,
  an illegal macro (not fixed, turned, outside the core, off the grid,
  overlapping) or placement, and a supply pin off its net or a broken grid.
- ``make equivalence`` proves the placed netlist equal to the RTL, with
  ``scan_en`` held low and the scan outputs taken off both sides.
- ``make early`` runs the sign-off's early checks on the placed DEF.
- ``make check_floorplan`` holds the placed DEF and the settings to the targets
  below (``scripts/check_floorplan.py``).

Floorplan
---------

Core size
~~~~~~~~~

The core is sized at the floorplan stage from the synthesized netlist, at 54%
of cells and macros over the core and a width 1.15 times the height. At the
first synthesis of the full RTL the figures were these.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 81,140 cells, 11,923 um2
   * - macros (5 x 16.72 x 84, 4 x 16.72 x 42 um)
     - 9,831 um2
   * - core area at 54%
     - (11,923 + 9,831) / 0.54 = 40,285 um2
   * - core height, sqrt(40,285 / 1.15), up to a pair of rows (0.54 um)
     - 187.38 um
   * - core width, 40,285 / 187.16, up to 2.16 um
     - 216.00 um
   * - die, with 2.16 um (eight rows) on each side
     - 220.32 x 191.70 um
   * - utilization at synthesis, and after placement
     - 53.7%, 58.1%

The width follows from the row of macros along the data flow: 30 um of
listener logic, the bank block (2 x 16.72 + 24 um), 14 um or more of rows, the
line-buffer pair (2 x 16.72 + 20 um), 14 um or more of rows and the stitch
memory. That is at least 190.08 um (``core_min_width``). The height must hold
two bank rows of 84 um with room between them for the clock pins and the
routes into the bank channel, at least 178.2 um (``core_min_height``). An
aspect of 1.15 meets both at 54% and stays within 1.3:1. Where a smaller
netlist would give less, the least sizes hold and the utilization falls below
54%. Once the RTL is frozen, ``core_outline`` fixes the outline and the
floorplan check allows the utilization to move by 4 points around it.

Measured size
~~~~~~~~~~~~~

The plan counted on 50,000 instances, and the sign-off's ceiling of 100,000
cells is twice that. The first synthesis of the full RTL with two engines
(run 03) gave 81,140 cells and 19,629 registers, 1.6 times the plan, and the
core above was sized from it. The frozen RTL gives 81,790 standard cells and
19,677 registers in the flat netlist that is laid out, with 11,994 um2 of
standard cells beside the 9,831 um2 of macros, which is 53.8% of the frozen
outline.

The flat netlist keeps the RTL's names only on its registers, so the rest of
its cells cannot be put into units by name. The table below therefore comes
from a second synthesis of the same RTL in which every module is kept but
logic is still optimised over the module borders (``make figures``). That
netlist is 0.4% smaller than the flat one and has the same registers. The
second table says what each cell count in the run records and the sign-off
report counts. Registers are flip-flops alone, without the two clock gates and
the macros.

.. include:: generated/area.rst

The registers sit where the function needs state that a macro cannot hold:

- The 16 KB reassembly buffer is the four 256x128 macros of
  ``u_reasm_buffer``. Its flops are the bank address, write data and read data
  registers beside the macro pins.
- The slot table of 32 slots, the release pointers and the fragment placement
  are flops in ``u_reasm_ctrl``, because every slot is looked up in parallel.
- The rx FIFO (8 entries of 130 bits) and the tx FIFO cross clocks and are too
  small for a macro, so they are flops, as are the rings and balance FIFOs of
  the two demultiplexer lanes.
- In each engine the line above is in the two 256x64 macros, while the
  indexed-colour history (31 stored pixels of 26 bits) and the line buffer's
  read-ahead pairs are flops. The stitch memory is the fifth 256x128 macro,
  under ``u_line_stitch``.
- The media clock's per-stream line timers and the row queue of
  ``u_row_sched`` are flops.

Macros
~~~~~~

Every macro has its pins on the left edge in M4 and its clock pin at the top in
R0. Only R0, MY, MX and R180 are used, so the pins stay on a vertical edge. The
north-row macros are flipped about the x axis (MX, or R180 where the pins must
face east), so that every clock pin faces the middle of the die, where the
clock root enters. Macros are found by their master: the four 256x128 macros
under ``reasm`` are the banks, in name order RA0 to RA3, the fifth is the
stitch memory, and the 256x64 macros in name order are engine 0's pair and
then engine 1's.

.. list-table::
   :header-rows: 1

   * - macro
     - lower left (um)
     - orientation
     - pins face
   * - RA0, ``u_reasm_buffer.g_bank[0]``
     - 32.16, 105.53
     - R180
     - east, the bank channel
   * - RA1, ``u_reasm_buffer.g_bank[1]``
     - 72.88, 105.53
     - MX
     - west, the bank channel
   * - RA2, ``u_reasm_buffer.g_bank[2]``
     - 32.16, 2.16
     - MY
     - east, the bank channel
   * - RA3, ``u_reasm_buffer.g_bank[3]``
     - 72.88, 2.16
     - R0
     - west, the bank channel
   * - engine 0 line buffer, bank 0
     - 118.80, 147.53
     - R180
     - east, its partner
   * - engine 0 line buffer, bank 1
     - 155.52, 147.53
     - MX
     - west, its partner
   * - engine 1 line buffer, bank 0
     - 118.80, 2.16
     - MY
     - east, its partner
   * - engine 1 line buffer, bank 1
     - 155.52, 2.16
     - R0
     - west, its partner
   * - stitch memory, ``u_line_stitch``
     - 201.44, 105.53
     - MX
     - west, the stitch logic

- The banks stand 30 um from the west core edge, which leaves the listener and
  the rx FIFO a strip of rows between them and the AXI pins. The 24 um bank
  channel between the two columns holds the bank write and read registers,
  which face 2 x 267 pins.
- The north and south rows lie flush with the core edges, because rows
  shorter than 14 um beside a macro get no tap. The north row is lowered by up
  to one M4 pitch where snapping the pins to the M4 tracks would push it past
  the core.
- Engine 0's line buffers are on the north edge and engine 1's mirror them on
  the south edge. Each pair is centred between the bank block and the stitch
  memory, with 20 um between its two macros for the engine's read registers.
- The stitch memory sits in the north-east corner with its pins facing the
  stitch logic to the west and south.

Keep-outs
~~~~~~~~~

Every macro has a 1.08 um halo free of rows (``tapcell -halo_width_x/y``), and
the floorplan check finds no standard cell inside it. Soft placement blockages
keep global placement out of six places where routes into macro pins gather:
the gap between the north and south bank of each column, the two mouths of the
bank channel into that gap (6 um deep), and the inner end of each line-buffer
channel (6 um deep). Legalization and repair may still put cells there.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - ``rx_axis_*`` (76, ``rx_axis_tdata`` in bit order) and ``rx_clk``
   * - east, below the stitch memory
     - M4
     - ``ppi_tx_*`` (81, ``ppi_tx_data_hs`` in bit order) and ``ppi_clk``
   * - south, west part
     - M5
     - APB (88 ports), ``apb_clk``, ``apb_rst_n``, ``irq``, ``rx_rst_n``
   * - south, middle
     - M5
     - ``core_clk`` at the middle of the edge, ``core_rst_n``,
       ``ptp_time_ns`` (32), ``scan_en``, ``scan_mode``
   * - south, by the domain of each chain
     - M5
     - ``scan_in``, ``scan_out`` (64): rx and APB chains west of the middle,
       core chains east of it, ppi chains further east
   * - south, east end
     - M5
     - ``ppi_rst_n``

``rx_clk`` and ``ppi_clk`` enter at the west and east edges beside their
interfaces, because the rx and ppi logic sits there. The other three resets and
``apb_clk`` enter on the south edge with the APB. The south edge holds 177 pins
over 220 um, the west 76 and the east 82 below the stitch memory, all at
0.192 um or more.

The pin placer made this arrangement for release 1.0. Its abstract is
committed as ``flow/reference/avtp_vdec.lef``, and every level now places each
signal pin from ``flow/pins.tsv``, which ``make pin-table`` writes from that
abstract. The placer would choose other tracks for another netlist, so it is
no longer run, and ``make lef-check`` holds each level's abstract to the
reference.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, VDD and VSS
     - 0.12
     - 5.4
   * - M5 over each SRAM
     - straps that cross its M4 supply pins
     - 0.12
     - 4.32
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps and the block's supply pins
     - 0.544
     - 10.8

The M6 to M7 vias are cut at a pitch of 0.08 um so that the V6 cuts keep their
45 nm spacing. Only M7 reaches the die edge, so the supply pins are the M7
straps alone, and nothing of the grid lies above M7.

The limit is a static drop of 3% of the supply on each rail. We sized the
straps on the placed stub with a uniform toggle rate: at a 10.8 um pitch on
M5 and M6 and 21.6 um on M7 the drop was 3.5%, and at the pitches above it
was 0.8%. On the placed full design with every net at 0.2 toggles a cycle
(60 mW at TT), the drop is at most 0.35% away from the two engine clock gates.
Beside those two gates it reaches 13.8%, because each drives all its engine's
flops until the clock tree is built. The figure for sign-off is the drop after
the tree with the workload's activity and the macros at 2.5 and 1.5 mW.

Scan
----

After the floorplan every ``DFFHQNx1..3`` becomes the ``SDFHx1..3`` of the
same threshold under the same name. Both store the complement of D and show D
on QN in functional mode, so the function does not change. ``DFFHQx4``, which
has no scan twin, is barred in synthesis. The flops with an asynchronous reset
are those of ``reset_sync``, which have no scan twin and stay off the chains.
Clock gates take ``scan_en`` as their test enable in the RTL.

After the first global placement the stitch script finds the clock of every
scan flop by tracing its clock pin back through buffers and clock gates to a
port, and checks it against the split into 32 chains that the table gives.
The table of chains is ``constraints/scan_chains.tcl``, which the shift SDC
reads too. The split gives every domain one chain and then each further chain
to the domain whose chains are longest, and the floorplan check recomputes it
from the placed design. ppi therefore has one chain of 662 flops and the core
25.

.. list-table::
   :header-rows: 1

   * - clock
     - scan flops
     - chains
     - flops a chain
   * - ``core_clk``
     - 16,240
     - 0 to 24
     - 649 or 650
   * - ``rx_clk``
     - 2,019
     - 25 to 28
     - 504 or 505
   * - ``ppi_clk``
     - 662
     - 29
     - 662
   * - ``apb_clk``
     - 700
     - 30 and 31
     - 350

Within a domain the flops are cut into groups of equal count by halving the
longer side of their bounding box in turn, and the groups are numbered west to
east. Each group becomes a chain, first stitched in columns so that the
placement sees its wires. ``SDFH`` has only QN, so every hop inverts, and the
tester must expect it.

Chain order by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every branch of the clock tree has its root beside the clock port (see *Clock
gates*), so two flops on different branches share only the root buffer. A scan
hop between them has no logic to absorb the difference, and the 5% derates on
the 140 ps or so of clock path that the two do not share take about 13 ps of
hold at FF (run 27). Release 1.2 stitched by location before the gates were
cloned and had 2,267 such hops at 850 MHz, with 3,551 hold buffers on them.

The place stage therefore orders each chain again right after the gates are
cloned, so that CI's chain check and equivalence see the chains that ship.
A chain keeps its flops and takes them branch by branch in this order: the
inferred gates of the clock port, for each engine its inferred gates and then
its own tree, the ``ptp_time_ns`` port registers, and the ungated tree last.
Within a gate branch the clusters (the registers of one gate) follow each
other nearest first, and within the engines' and the ungated tree, whose leaf
nets the tree builder makes later, a column order by location stands in for
the leaves. A chain still never ends on a ``sync_cell`` flop.

Each branch switch that launches from a gated cluster gets a lockup latch
(``DLLx1``, transparent while its clock is low, named ``scan_lockup_<chain>_<n>``)
on the launching flop's own clock net, placed beside it. The latch holds the
launched bit through the clock's high phase (5 ns in shift, 588 ps at 850 MHz
and 500 ps at 1 GHz in functional mode), which covers any skew of this tree.
With the ungated tree last, only the switch from the port registers launches
from an ungated branch, and it takes hold buffers, because a latch on a leaf
that never stops costs about as much clock power as a flop. The chains'
order is written to ``scan_order.tsv`` in the stage folder.

.. list-table:: Chains of release 1.5 (run 33, the place stage's log and ``make scan-hops``; release 1.3's in brackets, run 29)
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - branch switches
     - 55 (54)
     - 56 (54)
   * - lockup latches
     - 54 (53)
     - 55 (53)
   * - hold buffers on the hops between branches at FF
     - 2
     - 3
   * - hold buffers on all scan hops at FF
     - 608 (643)
     - 634 (672)

The shift ECO repairs the hops at the functional margin (8 ps over the 8 ps
of uncertainty). Only the chains' first flops take 20 ps of hold uncertainty
there, because the sign-off read scan inputs into gated branches up to 12 ps
worse at FF than the router's timer.

``scan_en`` reaches every SE pin and clock-gate test enable through a buffer
tree: the sinks are split by location into clusters of at most 24, each with a
``BUFx4`` at its centre, and the buffers are clustered again until one buffer
is left at the port.

At the first synthesis the design has 19,621 scan flops, more than the
24 x 800 = 19,200 that the planned 24 chains could hold. The chain count is
set at the first synthesis, so we raised it to 32 (25,600 flops), which
leaves every chain under 700 flops with room for the flops that repair and
later RTL changes add.

Spare cells
-----------

Spare cells let a metal-only ECO change the logic without a new base layer.
They stand in clusters on a grid over the standard-cell area, so that every
point of every standard-cell row lies within 25 um (x plus y) of a cluster's
centroid. ``scripts/spare_sites.py`` chooses the sites from the floorplan's
rows and macros: a staggered grid at a design radius of 22.5 um, moved clear of
the macros, and thinned to the fewest sites that still cover every row. The
2.5 um left over takes the legalization, which moved the cells by at most
1.1 um. On this floorplan the core's edges and the macro channels need sites
of their own, so the grid has 54 clusters rather than the 35 that a staggered
grid gives on open area.

Every cluster holds the same mix, which covers a typical functional ECO:
inverters and a buffer, two-input NAND, NOR, AND, OR and XOR, AOI21 and OAI21,
one scan flop, a tie-high cell and two tie-low cells. Every spare input is tied low through the
cluster's tie cells (``spare_<k>_low``), outputs are left open, and the spare
flop's clock, data, scan input and scan enable are tied, so it is off the
chains and out of the tree. The cells are named ``spare_<k>_<kind>_<n>``,
and every query that collects scan flops, clock gates or test-enable nets
leaves that prefix out. They go in in the place stage after the gates are
cloned and the chains ordered, before repair and the tree. The combinational
spares and the tie cells are don't-touch; the spare flops are not, because a
don't-touch flop stops the tree builder, and with no load repair leaves them
alone.

``make spare-check`` fails when a row lies more than 25 um from a cluster,
when a spare input is not on a tie-low net, when a spare output has a load or
when a spare flop is clocked or on a chain. It runs in the project checks of
``make signoff`` and was seen to fail with ``SPARE_DROP_CLUSTER=29`` (a row
41.9 um from the nearest cluster) and with ``SPARE_UNTIE`` on one pin.

.. include:: generated/spares.rst

.. image:: generated/spares.png
   :width: 60%

Release 1.4 metal-only ECO
--------------------------

Release 1.4 (IRQ bit 7 write refused and ID revision 2, *avtp_vdec
interface*, section Registers) went into each grade's routed release 1.3
layout from the spares, with no cell added, removed, moved or resized. From
release 1.5 the RTL carries revision 2 and each grade is laid out from it, so
the ECO's patches and scripts in ``eco/eco1`` run only at commit 1fd09ba
(release 1.4 is tag v1.4, commit 17aa41a), whose head keeps release 1.3's RTL,
bench, cases, model and flow. There ``make eco`` (``make GRADE=1ghz eco``)
runs these steps in the grade's build folder under ``eco1``:

1. The base's final DEF must equal run 29's by SHA-256 (c4f9305c... at
   850 MHz, 4726d971... at 1 GHz), or the ECO stops.
2. The patches go onto a copy of the RTL, bench, cases and model, which is
   synthesized as the reference of the equivalence checks and the sign-off's
   synthesis.
3. ``eco/eco1/change_list.py`` writes the change list from the base netlist
   and DEF, and make stops where it differs from the committed list. The
   patched logic is written as 20 gates and two flops over named literals;
   each literal is found by random simulation of the base netlist (a net
   whose signature matches, or its complement through a spare inverter, two
   of them here). The gates on a
   moved D pin's old net are taken nearest that net's driver and register,
   the others nearest the centroid of their drivers, register and loads; the
   flops go nearest the register whose leaf they join. Each flop's leaf is
   traced to ``apb_clk``, and the script fails on any cell but a buffer or
   inverter on the way. The list also gives each changed net's span.
4. The router's session applies the list to a copy of the final database: it
   clears don't-touch on the used spares and the tie nets they leave only,
   logs each, connects the spare pins, moves the four named D pins and writes
   the edited DEF and netlist.
5. The sign-off's equivalence check proves the edited DEF equal to the
   patched RTL's synthesis before any routing (``make eco-proof``).
6. The touched nets are rerouted incrementally: global route with
   ``-start_incremental``, the touched nets' wires destroyed,
   ``-end_incremental``, then detailed route; the netlist routed must equal
   the one proved. The final database, DEF, netlist and GDS are written.

.. list-table:: Change list of each grade
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - spares used (two of them flops)
     - 24, in clusters 09, 15, 17, 20, 21, 25 and 28
     - 24, in clusters 09, 10, 15, 17, 20, 25, 28 and 31
   * - IRQ_STATUS bit 7
     - ``spare_15_flop_0`` on ``clknet_leaf_12_apb_clk`` (the ``irq``
       register's leaf)
     - ``spare_09_flop_0`` on ``clknet_leaf_13_apb_clk`` (the ``irq``
       register's leaf)
   * - IRQ_ENABLE bit 7
     - ``spare_20_flop_0`` on ``clknet_leaf_15_apb_clk`` (IRQ_ENABLE bit 0's
       leaf)
     - ``spare_20_flop_0`` on ``clknet_leaf_14_apb_clk`` (IRQ_ENABLE bit 0's
       leaf)
   * - path of each leaf
     - ``clkbuf_leaf`` <- ``clkbuf_1_0__f_apb_clk`` <- ``clkbuf_0_apb_clk``
       <- ``apb_clk``, buffers only
     - the same
   * - moved D pins
     - ``irq``, ``prdata[7]``, ``prdata[8]``, ``prdata[9]`` of
       ``u_apb_regs``
     - the same
   * - connections, nets touched by the route
     - 70, 52
     - 70, 53

IRQ_ENABLE bit 0's flop has no clock gate of its own (its enable is a
multiplexer in D), so bit 7 takes the same ungated leaf and its write enable
as a hold path in D. PRDATA bits 8 and 9 move because ID's revision byte
changes from 0x01 to 0x02.

.. include:: generated/avtp_vdec_eco1/spares.rst

.. image:: generated/avtp_vdec_eco1/spares.png
   :width: 60%

The 1 GHz ECO's table and picture are in
``doc/generated/avtp_vdec_1ghz_eco1``.

Constraints
-----------

The functional SDC and the shift SDC share the port environment and budgets
(``avtp_vdec.ports.sdc``) and the crossing bounds (``avtp_vdec.crossings.sdc``).

- Port budgets count from the mean clock arrival through
  ``at_mean_arrival``, which gives the clock alone before the tree.
- Every asynchronous pair of clocks with paths between them has a
  ``set_max_delay -ignore_clock_latency`` of the smaller period and no hold
  check. rx and ppi share no path and have no bound; the CI gate fails if that
  changes.
- Each reset port is bounded by its domain's period into its
  ``reset_sync``, with no hold check.
- In functional mode the scan inputs are held at 0 and the scan outputs are
  bounded by the shift period, since nothing samples them.
- In shift mode every clock is the 10 ns shift clock and the scan ports get
  3 ns (30% of the shift period) on each side of the block, on the clock of
  their chain, which leaves the tester and the pads the rest.
- Cells and nets have 5% early and late derates, the SRAM arcs 10%, because
  their views are typical only.

Clock tree and routing
----------------------

The clock trees are built from the ports with BUFx12 leaves and a BUFx24
root in LVT, at most 32 sinks to a leaf buffer within 50 um, a slew aim of
70 ps at SS (about 50 ps at TT, under the sign-off's 60 ps) and 50 ps of skew
inside a tree. Clock wires are priced on M5. The ``core_clk`` latencies and
the early macro clocks are set out in the skew schedule (``core_clk skew
schedule``). The trees came out as follows on the placed design of run 06,
as the tree builder reads them (without derates).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - latency at SS (ps)
     - skew (ps)
   * - ``core_clk``
     - 16,290
     - 253 to 272
     - 19
   * - ``rx_clk``
     - 2,021
     - 163 to 167
     - 4
   * - ``ppi_clk``
     - 664
     - 158 to 177
     - 19
   * - ``apb_clk``
     - 702
     - 155 to 165
     - 10

Repair aims at 10 ps of setup slack at SS and 8 ps of hold slack at SS and FF
on top of the SDC's uncertainty. SLVT cells are read in only from the clock
tree on, so that only repair uses them. Routing uses M2 to M7 for signals and
M4 to M7 for clocks, with the global router's capacity cut by 25% on every
layer. After routing, the ECO stages work on a full extraction: they trim
the macro clock buffers to the skew schedule, repair setup and hold under the
functional constraints, and then hold under the shift constraints, since the
scan inputs and the chain hops are timed only there.

The rows are filled with the plain fillers of each threshold after the last
ECO. Decap cells carry metal that could break spacing to the routed wires, so
none is added. KLayout merges the final DEF with the cells' layouts through
the platform's layer map (``flow/gds.py``). The SRAM macros have no layout and
stay black boxes, and the port shapes are copied from the pin datatype to the
drawn metal.

Clock gates
-----------

Release 1.2 gates the register clocks. Synthesis puts a kit gate
(``ICGx1_ASAP7_75t_R``) in front of every register bank with an enable of at
least four bits (``clock_gate_min_bits``), and the two engine gates of the
``clock_gate`` wrapper also close while their engine is idle. The scan swap
moves the test enable of every inferred gate onto ``scan_en``, which synthesis
ties low, so that every gate passes the clock in ``shift``.

The least bank width was chosen from the sign-off's power check on the
workload at 850 MHz, with everything else equal (run 23):

.. list-table::
   :header-rows: 1

   * - least bits
     - gates from synthesis
     - gates after cloning
     - standard-cell power (mW)
   * - 2
     - 2,061
     - 879
     - 13.08
   * - 4
     - 2,044
     - 868
     - 13.13
   * - 8
     - 1,549
     - 965
     - 13.47
   * - 32
     - 294
     - 604
     - 15.22

Synthesis splits a wide enable over several gates by drive and knows nothing
of placement. After the timing-driven placement ``flow/clock_gates.tcl``
gathers the registers of each enable (gates with the same clock and enable
net), cuts them into clusters of at most 20 registers within 25 um, and gives
each cluster a gate of its own at its centre, sized by its count (ICGx1 up to
6 registers, ICGx5 above 20, in LVT). The gate of each cluster then drives its
registers directly, with no buffer behind it.

The tree builder balances gated against free branches by making the whole tree
a level deeper (run 21), which cost about 40 ps on every sink. So the gates
get a structure of their own:

- Before the tree, the inferred gates of each clock net move onto a branch:
  behind an engine gate a copy of that gate (same clock, enable and test
  enable), elsewhere a root buffer. Each engine gate is a branch too. Every
  branch root stands beside the clock port.
- The tree builder builds the trunk (the free registers) and every branch on
  its own (``clock_tree_synthesis -clk_nets``).
- A root buffer beside the port feeds the trunk's root and every branch root.
  The target is the latest of them, and at least ``clock_base_target`` for
  ``core_clk``. Every earlier root gets pad buffers between itself and its
  branch, whole ones while the gap is more than half a pad, and then the first
  pad's size for the rest, so that each branch's registers land on the
  target. The roots' own outputs stay early, which the macros need.
- Once the macros have their buffers, the first pad of every root is sized
  again.

The root buffer's net is kept short on purpose. With the engine gates among
their registers it ran over the core, and the router's timer read its wire at
three times the sign-off's delay, so its hold repair at FF missed 282 ends
(run 22).

The gates' enables are timed by the sign-off's gating checks. The worst of
them come from the VLC decoders' offset registers into the gates of the
decoders' word registers, whose gate clock comes about 35 ps ahead of the
registers'.

Hold buffers
------------

Hold repair (``repair_timing -hold`` in the ``cts`` and ``global_route``
stages, ``repair_routed_timing`` in ``eco`` and ``eco_shift``) names every
buffer that it inserts ``hold`` and a number, and no other step of the flow
uses that name, so the hold buffers are found by name in the final database.
``make figures`` counts them at FF and puts each on the worst functional hold
path at FF through its output. The class is taken in this order: a path that
ends at a macro input, one that ends at a scan input or starts at
``scan_in``, one from an input port, one to an output port, one between two
clocks, and otherwise a path inside one clock. Buffers behind a scan input
have no timed path, because functional mode holds those ports at 0, and they
are followed on the wires to the flop they feed.

.. include:: generated/hold_buffers.rst

The timer checks hold at SI in functional mode too, so the hold repair of the
functional stages pads the scan hops as well as the shift ECO does. In release
1.2 they held 9,052 of the 9,992 buffers at 850 MHz, most on hops between
clock branches (run 27). With the chains ordered by branch (section Scan),
the scan class holds some 650 buffers at each grade, mostly on hops between
two leaves of one gate branch and at the scan inputs. The largest group is now
inside ``core_clk``, at the reassembly buffer's registers behind the early
SRAM clocks of the skew schedule, and then the input ports, whose minimum
input delay of 0 counts from the mean clock arrival, so a register that is
clocked later than the mean needs its input delayed by the difference.
``make scan-hops`` splits the scan class by hop (same leaf, same branch,
other branch, scan inputs) on the sign-off's parasitics, and fails above
release 1.1's 1,568 buffers on the hops.

Project checks
--------------

``make signoff`` runs the whole sign-off and then the checks that it does not
make, on the final layout with the sign-off's parasitics. Each fails the
target when over its limit.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - script
   * - ``core_clk`` latency at every sink at SS, late, with derates
     - 350 ps
     - ``scripts/check_clocks.py``
   * - skew among the base group's sinks at SS
     - 80 ps
     - ``scripts/check_clocks.py``
   * - each scheduled macro clock against its group's target
     - 15 ps
     - ``scripts/check_clocks.py``
   * - clock-path slew at every clock pin, SS and FF
     - the SDC's ``set_max_transition -clock_path``, where set
     - ``scripts/check_clocks.py``
   * - SLVT cells over all cells
     - 28%
     - ``scripts/check_cells.py``
   * - hold-buffer area over the standard-cell area
     - 2%
     - ``scripts/check_cells.py``
   * - hold buffers on the scan hops at FF
     - 1,568
     - ``scripts/scan_hops.tcl``, ``scripts/scan_hops.py``
   * - spare clusters: every row within reach, inputs tied, outputs open
     - 25 um, x plus y
     - ``scripts/check_spares.py``
   * - core outline against the floorplan's least sizes, aspect
     - 190.08 x 178.2 um, 1.3
     - ``scripts/check_cells.py``
   * - cells, taps and macros over the core after the last repair
     - 65%
     - ``scripts/check_cells.py``
   * - each level's abstract against release 1.0's
     - equal outline, pins, pin layers and shapes, obstructed layers
     - ``scripts/check_lef.py``
   * - registers that no clock edge triggers in the flow's shift timing
     - 0
     - ``scripts/shift_clocking.tcl``

The checks also write the clock gating figures (``scripts/gating_figures.py``):
the registers behind each clock gate and the share of register clock edges
that the gates remove on the sign-off's workload, from the sign-off's netlist
of the final layout and its activity. They have no limit, but the script
fails when an input is missing or unreadable or a register clock cannot be
traced to its port.

The checks also print the mean ``core_clk`` latency at the registers behind
``ptp_time_ns`` at SS and FF, which a top balances its clock to, and the
count and area of hold buffers at the macro inputs. The figures come from
``scripts/clock_figures.tcl``, which reads the final database with the
sign-off's SPEF, one corner a session. The 65% ceiling leaves rows free for
an ECO, since the placed design stands at 58% and the tree and repair add
about a point.

Speed grade avtp_vdec_1ghz
--------------------------

The speed grade runs ``core_clk`` at 1.000 ns on release 1.0's floorplan:
the same outline, macro placement and orientation, power grid, scan chains
and pin positions. Its own files are the design description
(``designs/avtp_vdec_1ghz.json``), the functional SDC
(``constraints/avtp_vdec_1ghz.func.sdc``), the settings that differ and the
skew schedule (``flow/avtp_vdec_1ghz/``), and ``make GRADE=1ghz`` builds it
in ``build/avtp_vdec_1ghz``. The RTL, the shift SDC and every script are
shared. The release's final DEF still rebuilds byte for byte.

Pins
~~~~

The pin placer chooses tracks from the netlist, and on the grade's netlist it
moved 269 of the 351 signal pins (run 17). The grade was therefore the first
to take its pins from a table written from release 1.0's abstract (run 18).
Both levels now share that table. The abstract check failed as it should on
a pin moved by one M5 pitch (``LEF_MOVE_PIN``).

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

Uncertainty, derates and port budgets are release 1.0's, so every
``core_clk`` path loses the 176.5 ps by which the period shrinks.

- A register-to-register path has 1000 - 35 = 965 ps less setup, with 5%
  late and early derates, and repair aims 10 ps above that.
- The read paths start 240 ps after the macro clock, which comes 105 ps
  early, so the logic behind the read data keeps 1000 - 35 - 240 + 105 =
  830 ps.
- The paths into the macros end 105 ps early. The tightest, into the stitch
  memory's address, kept +159.0 ps at SS (run 18, +221.1 ps in release 1.0).
- ``ptp_time_ns`` keeps its 470 ps input delay and so has 495 ps inside the
  block. It kept +254.2 ps (run 18).
- Every crossing bound with ``core_clk`` and the bound of ``core_rst_n``
  are the smaller period, now 1000 ps, as the shared constraint files derive
  them from the grade's clock table.

Failing set and fixes
~~~~~~~~~~~~~~~~~~~~~

Release 1.0's SS report had 130 endpoints under 186.5 ps, which would fail at
1 GHz once repair's margin is counted, in 21 groups: the VLC word alignment
(``word0``, ``word1``, ``predicted_size``), the reconstruction loop
(``loop_gradient``, ``left``), the lane dispatch and ``base_product``, the
media clock (``op_err``, ``op_pred``, ``period_new``, ``due``,
``locked_due``), the stitch state, the colour conversion and the reassembly
controller's completion. The worst was projected at -44.8 ps.

The frozen RTL placed at 1.000 ns had no endpoint under +10 ps after the tree,
max-delay bounds included, and every one of those groups kept +63.8 ps or more
in the sign-off (run 17, which lists them). Synthesis and repair stop on each
path once it meets the period they are given, so the release's slack on these
paths showed where the 850 MHz repair stopped rather than how deep their
logic is. At 1 GHz the same operators came out faster, with 1.8% SLVT cells.
We therefore changed no unit, built no register group and added no timing
exception. The grade's netlist is proved equal to the frozen RTL by the
flow's equivalence job.

After the pins were fixed (run 18), the worst SS setup endpoints are:

.. list-table:: Worst setup groups at SS, run 18
   :header-rows: 1

   * - endpoints
     - count under +100 ps
     - worst (ps)
   * - ``u_media_clock.due`` from the configuration register ``cfg_ptp_time``
     - 3
     - +48.7
   * - ``u_ycocg_rgb.b_data``
     - 17
     - +62.6
   * - ``u_reasm_ctrl.slot_state`` from a lane's ``free_slot``
     - 40
     - +66.0
   * - ``u_recon.left``
     - 25
     - +74.9
   * - chroma VLC ``word0``, ``word1``, ``size``, ``predicted_size``
     - 30
     - +75.0
