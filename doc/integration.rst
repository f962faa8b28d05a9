avtp_vdec integration notes
===========================

avtp_vdec is one flat hard block with four asynchronous clocks. These notes
give what the chip's top needs to place, time, power and test it. The ports and
registers are in *avtp_vdec interface*.

Clocks and balancing
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - relation
   * - ``core_clk``
     - 1.1765 ns
     - 10 ns
     - main domain, from the chip PLL
   * - ``rx_clk``
     - 6.4 ns
     - 10 ns
     - asynchronous, from the MAC
   * - ``ppi_clk``
     - 2.6667 ns
     - 10 ns
     - asynchronous, the D-PHY's TxByteClkHS
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous

The top balances the MAC, the CSI-2 controller and this block to one
``core_clk`` latency. The figure handed over is the mean ``core_clk`` latency
at the port registers, at SS and FF.

The port registers of a clock are those that capture one of its data inputs or
launch one of its data outputs in functional mode. For ``core_clk`` they are
the 32 registers behind ``ptp_time_ns``. For ``apb_clk`` they include every
register that an APB write loads or an APB read returns, which is why that
clock has so many. Clock, reset and scan ports are left out, because they carry
no budget against a clock edge. Each latency is taken midway between the early
and the late arrival with the SDC's derates, the same point from which the port
budgets below count. The table is written by ``make figures`` from the sign-off
run that it names, with that run's own parasitics, one corner a session.

.. include:: generated/latency.rst

Constraints
-----------

The block has two modes, each with its own SDC: the functional mode and scan
shift. Both share the port environment (a ``BUFx2_ASAP7_75t_R`` driver on
every input, clocks included, and a 10 fF load on every output), the derates
(5% early and late on cells and nets, 10% on the SRAM macros, which have a
typical view only) and the crossing bounds. The project's constraint files
find their reference registers (see below) in the layout through the
sign-off's SDC procedures, so the hand-off carries a plain SDC of each mode at each
corner instead (see Hand-off views).

Port budgets
~~~~~~~~~~~~

All budgets count from the mean clock arrival at the block's own registers.
The constraints name the register of each clock whose arrival lies nearest
that mean, and count every port delay of that clock from it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (func and shift)
   * - ``rx_axis_*``
     - rx_clk
     - input 2.9 ns
   * - ``ppi_tx_ready_hs``
     - ppi_clk
     - input 1.1 ns
   * - ``ppi_tx_data_hs``, ``ppi_tx_valid_hs``, ``ppi_tx_request_hs``,
       ``ppi_tx_request_hs_clk``
     - ppi_clk
     - output 1.3 ns
   * - ``apb_p*``
     - apb_clk
     - input and output 3.5 ns
   * - ``irq``
     - apb_clk
     - output 3.5 ns
   * - ``ptp_time_ns``
     - core_clk
     - input 0.47 ns
   * - ``scan_in``, ``scan_out`` (shift only)
     - the chain's clock
     - input and output 3 ns

Every minimum delay is 0. In shift mode the functional ports keep their
functional budgets under the 10 ns shift clocks. Each scan chain stays in one
clock domain (chains 0 to 24 on core_clk, 25 to 28 on rx_clk, 29 on ppi_clk,
30 and 31 on apb_clk), and its ports take that clock. The 3 ns of scan budget
is 30% of the shift period on each side of the block, which leaves the tester
and the pads the rest.

Case analysis
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - reason
   * - ``scan_en``
     - 0
     - 1
     - selects the functional or the scan input of every scan flop, and the
       test enable of every clock gate
   * - ``scan_mode``
     - 0
     - 1
     - 1 bypasses the reset synchronizers, so that the tester drives each
       domain's reset directly
   * - ``scan_in``
     - 0
     - free
     - with ``scan_en`` low nothing samples the scan inputs, and the tester
       parks them low

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay -ignore_clock_latency`` of the faster period, and
       ``set_false_path -hold``, between each pair of clocks but rx_clk and
       ppi_clk
     - both
     - Every crossing goes through a two-stage synchronizer or is held data
       that one qualifies. The data must settle within one period of the
       faster clock, so that a Gray pointer moves one bit per destination
       cycle, and hold has no meaning between asynchronous clocks. rx_clk and
       ppi_clk share no signal.
   * - ``set_max_delay -ignore_clock_latency`` of one domain period from each
       ``*_rst_n``, and ``set_false_path -hold`` from it
     - both
     - A reset is asserted asynchronously and must reach every register of
       its domain within one period. Its release goes through the domain's
       reset synchronizer.
   * - ``set_max_delay -ignore_clock_latency 10000`` to ``scan_out``, and
       ``set_false_path -hold`` to it
     - func
     - Nothing reads the scan outputs in this mode, so they are bounded as
       static pins by the shift period.

Resets
------

Every reset port must be held low for at least 200 ns with all four clocks
running. A domain may be reset alone, and its effects on the others are listed
in *avtp_vdec interface*, section Resets.

Power
-----

The macros' power for IR analysis is 2.5 mW for each 256x128 and 1.5 mW for
each 256x64 (five and four of them, 18.5 mW in all). The kit's macro Liberty
is typical-only, so every figure that rests on it is an estimate.

Test
----

Scan has 32 chains of at most 800 flops, each inside one clock domain. In
shift mode every clock port carries a 100 MHz clock, with ``scan_en`` and
``scan_mode`` at 1. ``scan_mode`` also bypasses the reset synchronizers, so
the tester drives each reset directly.

Hand-off views
--------------

``make views`` writes the views of the final layout, each mode's SDC and
Liberty at each corner in a session of its own with only that corner's
libraries loaded. With several corners loaded, the fast view takes the slow
delays (run 12).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corners
   * - ``avtp_vdec.lef``
     - abstract: outline, pins, and every occupied layer blocked over the die
     -
   * - ``avtp_vdec.gds``
     - the layout with the cells merged
     -
   * - ``avtp_vdec.v``
     - the routed netlist
     -
   * - ``avtp_vdec_{ss,tt,ff}.spef``
     - parasitics of the routed netlist
     - SS, TT, FF
   * - ``avtp_vdec_{func,shift}_{ss,tt,ff}.sdc``
     - plain constraints of each mode
     - SS, TT, FF
   * - ``avtp_vdec_{func,shift}_{ss,tt,ff}.lib``
     - timing model of the block as one cell, in each mode
     - SS, TT, FF

The corners are the kit's SS, TT and FF cell libraries, with the SRAM
macros' typical view at all three. The parasitics are the sign-off's own
extraction (the platform's ``rcx_patterns.rules`` and the kit's via
resistances), run alone by ``signoff run --only parasitics``. ASAP7 has one set
of RC rules, so the three SPEF files are equal and differ only in the corner
that their name gives. The layout tool's own extraction is not used for the
views because it differs from the sign-off's (92,642 against 92,908 nets).

Hand-off SDC
~~~~~~~~~~~~

Each SDC is generated by ``flow/view_sdc.tcl`` from the mode's constraints
and the files they source, and says so in its first line. Loops and
variables are written out as plain commands, comments are carried over, and
the file needs neither this repository nor the sign-off's SDC procedures. It adds
``set_propagated_clock [all_clocks]``, since the block is routed.

The project's constraints count each port delay from the reference register
that ``at_mean_arrival`` picks for its clock, the register nearest the mean
clock arrival, at the moment that the constraints call it. The hand-off SDC
writes the delay against the clock at its port, with that register's arrival
at the corner added as a number, and names the register and its arrival above
each group. An input's maximum delay adds the late arrival and its minimum
delay the early one. An output's maximum delay subtracts the early arrival and
its minimum delay the late one, so the minimum output delays are negative.

The generator records the register of every call, in order, as the
constraints are read, and each written delay counts from its own call's
register. Registers within a fraction of a ps of the mean differ by a few ps
in their late and early arrivals, and a call ahead of the derates (the port
budgets) can pick another one than a call after them (the scan ports in shift
mode, or a call made once all constraints are read). Until run 25 the
generator asked ``at_mean_arrival`` once more after reading the constraints,
and for ``core_clk`` it then named another register than the port budgets
had: the ``ptp_time_ns`` figures of the hand-off SDC were 2.19 ps off the flat
timing at 850 MHz and 1.16 ps at 1 GHz (run 24). The port budgets count from
the same registers in both modes; in shift mode the scan ports count from a
second call for each chain's clock.

.. list-table:: Reference registers of the port budgets, release 1.2 at 850 MHz (run 25)
   :header-rows: 1

   * - clock
     - reference register
     - SS late / early / mean (ps)
     - FF late / early / mean (ps)
   * - core_clk
     - ``u_reasm_ctrl.write_data[55]`` (SS), ``u_substream_demux.g_lane[0].u_lane.ring[56]`` (FF)
     - 295.34 / 252.96 / 274.21
     - 182.93 / 155.91 / 169.41
   * - rx_clk
     - ``u_avtp_rx.shadow_id[255]`` (SS), ``u_rx_fifo.storage[2][21]`` (FF)
     - 171.92 / 145.02 / 158.47
     - 105.38 / 89.99 / 97.69
   * - ppi_clk
     - ``u_csi2_tx.word[31]`` (SS), ``u_ppi_status.u_ack_sync.sync_stage2`` (FF)
     - 168.52 / 142.80 / 156.14
     - 106.13 / 90.98 / 98.57
   * - apb_clk
     - ``u_apb_regs.reg_stream_id[193]`` (SS), ``u_apb_regs.reg_stream_id[200]`` (FF)
     - 174.62 / 147.88 / 161.29
     - 108.84 / 93.16 / 101.02

In shift mode at SS the scan ports of the ``core_clk`` chains count from
``u_reasm_buffer.bank_q[351]`` (297.53 / 250.90 ps late / early) and those
of the ``rx_clk`` chains from ``u_rx_fifo.storage[1][70]`` (172.00 /
144.95 ps); each hand-off SDC names its registers above their groups.

The mean is taken over all rising-edge registers of the clock, as the
constraints define it, and is not the latency handed to the top (see Clocks
and balancing).

A number has no clock path in common with the launching register, so the
hand-off SDC gives output paths none of the common-path credit that the
project's constraints earn against the reference register. Output slack in
the hand-off SDC is therefore tighter than the signed-off figure: by 8.3 to
15.8 ps at SS and 4.1 to 15.4 ps at FF in release 1.2 at 850 MHz (run 25),
and by 6.5 to 15.9 ps and 6.5 to 9.0 ps in release 1.0 (run 16). Input paths
earn no such credit, and time equal.

What the Liberty models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written from each mode's hand-off SDC without the driving
cells, because a driving cell on a clock port would be counted into every
arc. They keep the port arcs only, and leave out the following:

- Paths between the block's own registers. These stay signed off by the
  block's flat timing.
- Crosstalk. The parasitics ground the coupling capacitance, as the
  sign-off's timing does.
- One side of the derates. The clock-to-output arcs are nominal and take the
  top's derates: without them, the latest ``ppi_tx_*`` clock-to-output at SS
  fell from 432.5 to 411.9 ps, 5% less. The setup and hold arcs at the inputs
  are scalars that already hold the block's derates, so the top must not
  derate the block's checks again (``set_timing_derate -cell_check``).
- The resistance of each port's net inside the block. The model lumps the net
  into one pin capacitance, so the top's driver is slower into it than in the
  flat run: 23.7 against 20.1 ps into ``scan_in[13]`` (8.9 fF) at SS.
- Bounds counted without clock latency. The models count the clock latency
  into every arc, so in functional mode the reset ports' assertion bound
  reads 244 ps better than flat at SS (142 ps at FF), and the bound on
  ``scan_out`` 291 ps worse (181 ps). The top must not judge these bounds
  from the model, and the block's flat sign-off covers them. The writer also
  drops exceptions with ``-to`` (its message is in ``tools/README.rst``), which here are the crossing
  bounds inside the block and the ``scan_out`` bounds.
- Corner data of the SRAM macros, whose typical view serves every corner
  with the 10% derate.
- The slew at an input pin. The setup and hold arcs are single values, not
  tables over the input slew.

Check of the views
~~~~~~~~~~~~~~~~~~

``make view-check``, the last step of ``make views``, checks each mode at
each corner in two ways, on the hand-off netlist with the corner's SPEF.

The SDC check reads the hand-off SDC alone. Any message while it is read (an
unmatched name, say), a ``source``, proc or variable in the file, or any
warning of ``check_setup`` with the options that the CI gate uses fails it.
It then compares each port group's figures with those of the project's
constraints on the same layout: the worst setup and hold slack from each
input group, and the worst setup and hold slack and the latest and earliest
clock-to-output at each output group. Every figure must agree within
0.5 ps, except output slack, which may be tighter by up to the widest spread
between a reference register's late and early arrival, the most that the
common-path credit can be: 42.4 ps at SS and 25.1 ps at FF in release 1.0
(run 16); 42.88 and 27.52 ps at 850 MHz and 46.01 and 26.03 ps at 1 GHz in
release 1.2 (run 25).

The Liberty check puts the block's Liberty into a top as its one instance,
with the same ports and the same hand-off SDC, and compares the worst setup
and hold slack of each input group and the latest and earliest
clock-to-output of each output group with the flat run. The reset ports and
the functional ``scan_out`` bound are printed but not compared, for the
reason given above. The tolerance is 5 ps. The lumped port nets alone account
for up to 3.7 ps (``scan_in`` in shift mode), and 5 ps stays within the 8 ps
hold uncertainty, so a top that meets hold through the model with no margin
misses it flat by less than the uncertainty that covers it.

Either check fails with a ``FAIL`` line and exit 1 beyond its tolerance, on a
group with no figure, on a missing table and on a line it cannot parse. Its
tables are collected in ``check/view_check.txt`` in the views folder.

Result
~~~~~~

Release 1.2 (run 25): in a fresh clone of commit b3032c8, after each grade's
whole sign-off with the release bars, ``make views`` and ``make GRADE=1ghz
views`` passed all twelve checks at each grade. The hand-off SDCs timed every
input figure and every clock-to-output within 0.01 ps of the project's
constraints at both grades, with output slack tighter by the common-path
credit (up to 15.77 ps at 850 MHz and 24.87 ps at 1 GHz, SS). The largest
difference of a Liberty model from flat timing was -2.94 ps at 850 MHz
(``scan_in`` setup, shift, TT) and +0.89 ps at 1 GHz (``apb_out`` latest
clock-to-output, FF). The views of run 24, built by the earlier generator,
missed the ``ptp_time_ns`` rows of the SDC checks at SS, and at FF at 1 GHz,
by up to 2.19 ps (see Hand-off SDC above).

The figures below are release 1.0's. They come from ``make views`` in a fresh clone of commit
4610ba3, the commit of run 16, whose rebuilt layout equals that of runs 10
to 16. They are the same, figure for figure, as in the first run of the
check with the view scripts of commit ba5a686. All twelve checks passed (both modes at SS, TT and FF, each SDC and each
Liberty). The hand-off SDCs timed every input figure and every
clock-to-output within 0.11 ps of the project's constraints, and output
slack tighter by the common-path credit given above.

Liberty check, functional mode, SS:

===========  ==========  =========  ==========  ==========  =========  ======
group        figure      flat (ps)  model (ps)  difference  tolerance  result
===========  ==========  =========  ==========  ==========  =========  ======
rx_axis      setup       3282.43    3282.98     +0.55       ±5.00      pass
rx_axis      hold        47.61      47.08       -0.53       ±5.00      pass
ptp_time_ns  setup       342.41     341.95      -0.46       ±5.00      pass
ptp_time_ns  hold        114.72     115.46      +0.74       ±5.00      pass
ppi_ready    setup       1030.27    1030.38     +0.11       ±5.00      pass
ppi_ready    hold        92.51      92.36       -0.15       ±5.00      pass
apb_in       setup       5277.48    5277.48     +0.00       ±5.00      pass
apb_in       hold        63.28      63.07       -0.21       ±5.00      pass
ppi_out      output_max  431.92     432.54      +0.62       ±5.00      pass
ppi_out      output_min  287.73     287.91      +0.18       ±5.00      pass
apb_out      output_max  480.55     481.48      +0.93       ±5.00      pass
apb_out      output_min  329.19     329.08      -0.11       ±5.00      pass
irq          output_max  449.95     450.78      +0.83       ±5.00      pass
irq          output_min  366.88     366.91      +0.03       ±5.00      pass
===========  ==========  =========  ==========  ==========  =========  ======

Liberty check, functional mode, FF:

===========  ==========  =========  ==========  ==========  =========  ======
group        figure      flat (ps)  model (ps)  difference  tolerance  result
===========  ==========  =========  ==========  ==========  =========  ======
rx_axis      setup       3375.12    3375.71     +0.59       ±5.00      pass
rx_axis      hold        13.88      13.03       -0.85       ±5.00      pass
ptp_time_ns  setup       521.07     520.59      -0.48       ±5.00      pass
ptp_time_ns  hold        36.02      37.50       +1.48       ±5.00      pass
ppi_ready    setup       1275.12    1275.32     +0.20       ±5.00      pass
ppi_ready    hold        32.88      32.60       -0.28       ±5.00      pass
apb_in       setup       5914.72    5914.87     +0.15       ±5.00      pass
apb_in       hold        25.64      25.21       -0.43       ±5.00      pass
ppi_out      output_max  228.66     229.09      +0.43       ±5.00      pass
ppi_out      output_min  161.17     161.28      +0.11       ±5.00      pass
apb_out      output_max  254.60     255.31      +0.71       ±5.00      pass
apb_out      output_min  182.98     183.21      +0.23       ±5.00      pass
irq          output_max  231.68     232.48      +0.80       ±5.00      pass
irq          output_min  199.94     200.20      +0.26       ±5.00      pass
===========  ==========  =========  ==========  ==========  =========  ======

In shift mode the largest differences were +3.09 ps (``scan_in`` hold, SS)
and -1.78 ps (``scan_in`` setup, FF), from the lumped port nets. The bounds
that the model cannot carry read, flat against model, 271.95 against
515.80 ps (reset setup, SS) and 706.00 against 847.59 ps (FF), and
576.31 against 867.80 ps (latest ``scan_out`` clock-to-output, SS).

In run 16 the whole of ``make views`` from a clean checkout, the layout
and the sign-off's extraction included, took 14 minutes on 4 threads. Most of
that is the timing sessions of the sign-off's parasitics check.

The check was seen to fail on views written wrong on purpose:

- Liberty written from the database after clock tree synthesis, before hold
  repair and routing, with the final SPEF: ``FAIL ppi_ready hold: flat 92.51,
  model 36.85, off by -55.66`` at SS, and ``FAIL apb_in hold: flat 25.64,
  model -1.51, off by -27.15`` at FF, among six failing figures at each
  corner.
- A hand-off SDC with the ``rx_axis`` delays written without the reference
  arrival: ``FAIL rx_axis setup: flat 3282.43, hand-off 3448.11, off by
  +165.68``.
- A hand-off SDC with a misspelt port: ``FAIL sdc: [WARNING STA-0366] port
  'scan_enable' not found``.
- A hand-off SDC without the apb_clk output delays: ``FAIL timing: Warning:
  There are 35 unconstrained endpoints``, and each of the 34 ports' groups
  reported missing.

Not checked: the LEF and GDS views (the sign-off's layout checks cover the
layout they come from), and the views in the chip's own top with its clock
tree and wiring (the rehearsal below stands in a top of flip-flops).

Rehearsal in a top
~~~~~~~~~~~~~~~~~~

``make view-rehearsal``, the last step of ``make views``, puts the block into
a top of its own whose kit flip-flops (``DFFHQNx1_ASAP7_75t_R``) launch every
timed input and capture every timed output of the block, on the port's
clock. The top's clock reaches those flip-flops at the latency handed over in
the generated latency table (the mean latency at the port registers of each
clock, at SS and FF) and the block's clock ports with no delay, as a top
balanced to that figure would. The top takes the clocks, uncertainty, case
analysis and derates of the block's hand-off SDC, with the four clocks
asynchronous. It is timed with the block flat (the hand-off netlist, with its
SPEF read under the instance) and through the Liberty model. Every worst
setup and hold slack through each port group must be at least 0 ps, flat and
through the model; the model's difference from flat is printed, not bounded.
It was seen to fail with the top's clock 400 ps late (``make view-rehearsal
REHEARSAL_OFFSET=400``: output hold, ``FAIL FF apb_out hold: flat slack
-378.08 ps``) and on a missing latency table.

In run 26 every figure passed at both grades. The worst hold slacks, flat, at
FF give the window in which the top's flip-flops may be clocked around the
handed-over latency with flip-flops at the pins and no wiring of the top:

.. list-table:: Worst hold slack in the rehearsal, flat, FF (ps; run 26)
   :header-rows: 1

   * - clock
     - inputs (the top's clock may be this much earlier)
     - outputs (this much later)
   * - ``core_clk``
     - 84.41 (850 MHz), 75.28 (1 GHz), ``ptp_time_ns``
     - no timed output
   * - ``rx_clk``
     - 67.65, 66.25, ``rx_axis_*``
     - no timed output
   * - ``ppi_clk``
     - 69.75, 67.55, ``ppi_tx_ready_hs``
     - 32.45, 35.03, ``ppi_tx_*``
   * - ``apb_clk``
     - 69.90, 72.19, APB inputs
     - 21.92, 27.86, APB outputs

The Liberty model cannot know which of its inputs switch together, and the
router's timer, timing flat, adds a delay for inputs of one gate that switch
on the same edge. Launched by the top's flip-flops, the four
``ppi_tx_ready_hs`` bits meet in one OR gate of the block whose rise is then
12.7 ps faster, and the APB inputs meet in AND and OR gates that are slower.
So the model reads hold at ``ppi_tx_ready_hs`` up to 19.9 ps (850 MHz) and
11.8 ps (1 GHz) better than flat at SS, and 10.1 and 6.4 ps at FF, and APB
input setup up to 80 ps better (release 1.5's views, run 33's layouts). A top
that times the block through its model keeps at least 25 ps of hold margin at
``ppi_tx_ready_hs``, or times that input flat; the APB setup slack is above
8.4 ns either way. Every other hold
figure of the model is within 5.6 ps of flat.

.. list-table:: Rehearsal at 850 MHz, SS (ps; run 26)
   :header-rows: 1

   * - group
     - setup flat / model
     - hold flat / model
   * - ``rx_axis``
     - 6082.64 / 6082.39
     - 162.85 / 162.49
   * - ``ptp_time_ns``
     - 807.71 / 806.85
     - 203.83 / 204.14
   * - ``ppi_ready``
     - 2017.20 / 2026.15
     - 161.97 / 175.07
   * - ``apb_in``
     - 8602.63 / 8696.61
     - 168.55 / 166.68
   * - ``ppi_out``
     - 2387.29 / 2386.41
     - 82.65 / 83.03
   * - ``apb_out``
     - 9668.81 / 9662.33
     - 63.29 / 64.95
   * - ``irq``
     - 9752.55 / 9746.38
     - 103.46 / 108.36

The full tables of both grades are in run 26's record and, after ``make
views``, in ``check/view_rehearsal.txt`` of the views folder.

Release 1.2
-----------

Release 1.2 gates the register clocks of both grades for power. For the top
nothing changes at the boundary: ports, pin positions (both grades place their
pins from release 1.0's abstract, ``make lef-check``), outline, macros and
their placement, power grid, the 32 scan chains and the hand-off constraints
of both modes are release 1.1's. What differs:

- The mean ``core_clk`` latency at the port registers is held to release
  1.0's 268.4 ps at SS by a branch of the tree of its own. The figures of the
  closing run are in the tables above and in the speed grade's section below
  (run 24).
- Power on the workload falls, mostly in the standard cells; the macro part
  falls by some 3 mW too, because the line buffers stop with their engines.
  The figures, beside release 1.1's, are in run 24.
- Inside the block, synthesis puts a clock gate in front of every register
  bank with an enable of four bits or more, and each slice engine's clock
  stops while the engine is idle (*avtp_vdec specification*, section Engine
  clocks). In ``shift`` every gate's test enable is ``scan_en``, so every
  chain shifts whatever the functional enables hold.
- The views keep their names and scripts. The Liberty models time the block
  with its gated clock tree, as the sign-off does. Release 1.2's hand-off
  SDCs come from commit b3032c8, whose generator counts each budget from the
  register that the constraints picked for it (run 25); the layouts are
  those of commit c031282, byte for byte.

Releases 1.0 and 1.1 rebuild from commit f1d28bb, not from later commits.

Release 1.3
-----------

Release 1.3 orders the scan chains of both grades by clock branch and adds
spare cells. Ports, pin positions, outline, macros and their placement, power
grid, the 32 scan chains with their ports, the hand-off constraints of both
modes and the view files are release 1.2's. What differs for the top:

- The chains hold the same flops as far as a tester sees them (one clock
  domain each, at most 800 flops, the same scan ports), but in another order,
  and 53 lockup latches sit in them. A latch does not invert and adds no shift
  cycle, so a chain's length in cycles is its flop count, as before. The
  chain order ships as ``scan_order.tsv`` of the place stage; ATPG must read
  the chains from the hand-off netlist, not from release 1.2's.
- Hold buffers fall from about 10,000 to 1,517 at 850 MHz and 2,525 at
  1 GHz, so the netlist is smaller.
- The figures that the top balances and budgets to move by a few ps (run 29,
  release 1.2's in brackets):

  .. list-table::
     :header-rows: 1

     * - figure
       - 850 MHz
       - 1 GHz
     * - ``core_clk`` latency at the port registers, SS
       - 266.8 ps (267.0)
       - 261.6 ps (260.1)
     * - the same at FF
       - 162.4 ps (161.2)
       - 158.1 ps (151.1)
     * - standard-cell power on the workload
       - 13.15 mW (13.12)
       - 15.01 mW (15.03)
     * - macro power on the workload
       - 36.87 mW (36.87)
       - 39.68 mW (39.68)

- The views keep their names, scripts and checks, and were built and checked
  again from the release 1.3 layouts (run 29). Their check of the written SDC
  passes the spare flops, whose clocks are tied.
- Spare cells for metal-only ECOs stand in 54 clusters over the core (see
  *Physical design*, section Spare cells).

Metal-only ECOs
~~~~~~~~~~~~~~~

A functional ECO after tape-out takes its gates from the nearest spare
cluster, so that only metal and via masks change:

- Pick spares of the needed functions within the cluster nearest the change
  (every standard-cell row is within 25 um, x plus y, of a cluster). Each
  cluster holds two inverters, a buffer, two NAND2 and two NOR2, one each of
  AND2, OR2, XOR2, AOI21 and OAI21, a scan flop and a tie-high cell, all
  RVT, and two tie-low cells that hold every spare input low.
- Take each used spare's inputs off its cluster's ``spare_<k>_low`` net and
  connect them, and its output, to the ECO's nets. A used spare flop needs
  its clock from a leaf of the right clock tree, and its scan pins can stay
  tied if it is to stay off the chains.
- Reroute only the changed nets on the routed database, keep every other wire
  and the cells where they are, and run the whole sign-off again.
- ``make spare-check`` flags a spare whose output has a load unless the
  ECO's change list names it as used (``SPARE_USED``); release 1.4 below is
  the first ECO made this way.

Release 1.4
-----------

Release 1.4 is release 1.3 at each grade with one functional change, carried
into the routed release 1.3 layout by a metal-only ECO from the spare cells
(levels ``avtp_vdec_eco1`` and ``avtp_vdec_1ghz_eco1``; *Physical design*,
section Release 1.4 metal-only ECO). What changes for the top:

- Registers, revision 2 (*avtp_vdec interface*, section Registers): ID reads
  0x17220202; IRQ_STATUS bit 7 (write refused) is set by every APB write
  that completes with ``apb_pslverr`` high, whatever its cause, and clears on
  a write of 1; IRQ_ENABLE bit 7 enables it into ``irq``. Both read back on
  PRDATA bit 7, and an APB reset clears both. Software that must tell the
  revisions apart reads ID. Revision 1 ignored IRQ_ENABLE bit 7 on a write,
  so software that wrote it as 1 (0xFF, say) now also enables write refused
  into ``irq``.
- Two flip-flops are added from the spares, IRQ_STATUS bit 7 and IRQ_ENABLE
  bit 7, both clocked by ungated ``apb_clk`` leaves. They are not scan flops
  in use: their scan enable and scan input stay tied low, they are on no
  chain, and the 32 chains, their order, lengths and lockup latches are
  release 1.3's. ATPG must treat them as non-scan state, which the APB reset
  clears.
- The hand-off netlist and views are the ECO level's (``make eco-views``
  builds them, with the view check and the rehearsal, into the ECO level's
  build folder); their names are release 1.3's. Both grades' ECO views
  passed 12 of 12 view checks and the rehearsal at the handed-over latency
  (run 31); through the Liberty model, hold at ``ppi_tx_ready_hs`` reads up
  to 13.1 ps (850 MHz) and 17.0 ps (1 GHz) better than flat, as in release
  1.3, so the 20 ps margin then asked for still served.

What does not change: ports, pin positions and layers, the outline, the
abstract (checked equal to release 1.0's), macros and their placement, the
power grid, the clock trees but for the two new sinks, the port budgets and
the ``core_clk`` latency handed over, and every constraint file, which the
ECO levels read unchanged. The ECO touches no cell's place or size and no
layer above M7.

Release 1.4 rebuilds from commit 1fd09ba (tag v1.4 at 17aa41a), where the
head keeps release 1.3's sources and ``eco/eco1`` the ECO.

Release 1.5
-----------

Release 1.5 is release 1.4's function with three faults of the RTL mended,
laid out again at both grades from the RTL, which now carries register
revision 2. ID still reads 0x17220202, since no register changes. What
changes for the top:

- Behaviour (*avtp_vdec specification*): the adapted line period is held to
  0 to 0xFFFFFF, so a camera at the longest ``LINE_PERIOD`` keeps its sync
  (Media clock); a row 0 fragment that reaches an unsynchronized stream after
  its presentation time is counted in CNT_WINDOW and does not synchronize it
  (Release pointer and window); and a disable that follows an enable at once
  stops the domains in data order whatever the crossing delays (Disable).
- The layouts are new, from synthesis on. Ports, pin positions and layers,
  the outline and the abstract (equal to release 1.0's), macros and their
  placement, the power grid, the 32 scan chains with their ports, the port
  budgets and every constraint file are unchanged. The bit 7 flops of
  IRQ_STATUS and IRQ_ENABLE are now ordinary scan flops on the chains, and
  the spare cells are all unused again.
- The figures that the top balances and budgets to (run 33, release 1.4's in
  brackets):

  .. list-table::
     :header-rows: 1

     * - figure
       - 850 MHz
       - 1 GHz
     * - ``core_clk`` latency at the port registers, SS
       - 260.6 ps (266.8)
       - 265.1 ps (261.6)
     * - the same at FF
       - 159.0 ps (162.4)
       - 160.2 ps (158.1)
     * - standard-cell power on the workload
       - 13.25 mW (13.15)
       - 14.87 mW (15.01)

- The hand-off views keep their names and scripts and are built from the new
  layouts (``make views``). At both grades they passed 12 of 12 view checks
  and the rehearsal at the handed-over latency. Through the Liberty model,
  hold at ``ppi_tx_ready_hs`` now reads up to 19.9 ps better than flat at
  850 MHz (release 1.4: 13.1 ps), so the hold margin that a top keeps there
  rises from 20 to 25 ps (section Hand-off views).

Speed grade avtp_vdec_1ghz
--------------------------

The speed grade is the same block for the same slot with ``core_clk`` at
1.000 ns. Its ports, pin positions, outline, macros, power grid, scan chains
and test modes are release 1.0's, and its abstract equals release 1.0's in
size, pins, pin layers and shapes (``make GRADE=1ghz lef-check``). The RTL is
the frozen RTL. What differs for the top:

- ``core_clk`` has a period of 1.000 ns in functional mode. The port budgets
  are unchanged in ps, so ``ptp_time_ns`` keeps its 470 ps input delay against
  the shorter period.
- The bounds that follow the clock table shrink with it: every crossing
  between ``core_clk`` and another clock, and the assertion bound of
  ``core_rst_n``, are 1000 ps.
- Dynamic power rises with the clock, to 73.9 mW on the workload (66.1 mW in
  release 1.0), with a static drop of 0.77% (run 18).

The top balances its clock to the mean ``core_clk`` latency at the port
registers, as for release 1.0. The grade's figure is within 1 ps of the
release's at SS, so one balance serves either grade. At FF it is 8.4 ps
earlier, well inside the 15 ps that the target allows at SS.

.. include:: generated/avtp_vdec_1ghz/latency.rst

``make GRADE=1ghz views`` writes the grade's views under
``build/avtp_vdec_1ghz/flow/views`` with the same names and the same scripts as
release 1.0's, from the grade's functional SDC and the shared shift SDC, and
``make view-check`` checks them in the same way. In the checkout of run 19
(commit f1d28bb) ``make GRADE=1ghz views`` took 9 minutes at 4 threads, and
all twelve checks passed with the same tables as on the build of run 18. The hand-off SDCs timed every input figure and every
clock-to-output within 0.47 ps of the project's constraints, and output slack
tighter by the common-path credit (15.45 ps at most). The largest difference of a Liberty
model from flat timing was +2.26 ps (``ptp_time_ns`` hold, TT). For release
1.2 the grade's views were built in the checkout of run 25 (commit b3032c8)
in 9 minutes at 8 threads, and all twelve checks passed (figures in Result
above).

Liberty check of the grade, functional mode, SS (run 19):

===========  ==========  =========  ==========  ==========  =========  ======
group        figure      flat (ps)  model (ps)  difference  tolerance  result
===========  ==========  =========  ==========  ==========  =========  ======
rx_axis      setup       3272.87    3272.95     +0.08       ±5.00      pass
rx_axis      hold        55.49      55.35       -0.14       ±5.00      pass
ptp_time_ns  setup       254.81     254.24      -0.57       ±5.00      pass
ptp_time_ns  hold        49.73      50.78       +1.05       ±5.00      pass
ppi_ready    setup       1035.92    1035.97     +0.05       ±5.00      pass
ppi_ready    hold        59.46      59.37       -0.09       ±5.00      pass
apb_in       setup       5073.22    5073.02     -0.20       ±5.00      pass
apb_in       hold        58.55      58.35       -0.20       ±5.00      pass
ppi_out      output_max  405.33     405.83      +0.50       ±5.00      pass
ppi_out      output_min  285.00     285.16      +0.16       ±5.00      pass
apb_out      output_max  526.09     526.96      +0.87       ±5.00      pass
apb_out      output_min  305.34     305.40      +0.06       ±5.00      pass
irq          output_max  427.67     428.35      +0.68       ±5.00      pass
irq          output_min  358.27     358.30      +0.03       ±5.00      pass
===========  ==========  =========  ==========  ==========  =========  ======

RTL freeze
----------

The frozen RTL, the frozen outline and the RTL changes of release 1.2 are
listed in the *avtp_vdec specification*, section RTL freeze.

