core_clk skew schedule
======================

``core_clk`` clocks 16,290 registers, two engine clock gates and the nine
SRAM macros. The registers form the base group, which the tree builder
balances. The macros are clocked early on purpose, because their read data
comes 240 ps after the clock at SS (218 ps in the typical view plus the 10%
derate), and because their 50 ps hold requirement would otherwise need
several hold buffers on each of about 1,900 macro inputs. The schedule is
written in ``flow/skew_schedule.tcl``, which the clock-tree stage and
``scripts/check_clocks.py`` both read.

Latencies are taken at SS on the late side with the SDC's 5% derate, the
way the sign-off reads them, and offsets are counted from the mean latency
of the base group.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - target latency at SS
   * - base
     - every ``core_clk`` register clock pin not in another group
     - planned 250 ps, skew at most 80 ps
   * - ``sram``
     - clock pins of the five ``fakeram_256x128`` (four reassembly banks and
       the stitch memory)
     - base mean - 105 ps
   * - ``line``
     - clock pins of the four ``fakeram_256x64`` line buffers, behind the
       engine clock gates
     - base mean - 80 ps

Every sink must stay within 350 ps, and every scheduled pin within 15 ps of
its group's target.

Derivation
----------

Base group
~~~~~~~~~~

We planned 250 ps for the base group. With BUFx12 and BUFx24 buffers in LVT,
clusters of 32 sinks within 50 um and clock wires priced on M5, the tree
reaches the farthest register of this 216 x 188 um core through five to seven
levels, and the engine branches add a clock gate. The placed design gives
266 to 286 ps before the macros are hung on the tree, and the routed layout
lies later again (see Achieved latencies). We keep the tree as built and hold
it to the 350 ps ceiling and the 80 ps skew, since a further 40 ps would cost a
level of larger buffers and gains no path. The macro targets
follow the base mean, not the planned 250 ps.

sram group
~~~~~~~~~~

We started from 115 ps before the base mean and settled on 105 ps.

- The read paths start 240 ps after the macro clock. Clocking the macro
  105 ps early leaves them 1176.5 - 35 - 240 + 105 = 1006 ps, less setup,
  for the logic behind the read data. On the routed layout the read paths
  kept at least 680 ps at SS.
- The write, address and enable paths end at the macro 105 ps earlier than
  at a register. The tightest, into the stitch memory, kept 238 ps at SS on
  the routed layout.
- Hold at the macro inputs needs 50 ps plus 8 ps of uncertainty. Buffer delay
  at FF is about 0.56 of that at SS, so 105 ps at SS is about 59 ps at FF,
  which covers the 58 ps without hold buffers. The paths into the macros add
  their own delay on top: the worst FF hold slack at a bank or stitch input
  was +46 ps on the routed layout, with no hold buffer there.
- The banks are fed from the first level of the ``core_clk`` tree (about
  93 ps at SS), which is the earliest net that can take a long wire without
  slowing the whole tree. The macro buffer and the wire add 70 to 85 ps, so
  115 ps was reached at the placement estimate but read about 10 ps later
  with the sign-off's parasitics (run 05). 105 ps is the figure the routed
  layout holds.

line group
~~~~~~~~~~

The line buffers are clocked through their engine's clock gate, which the
tree places late enough for the gated branch to balance with the rest. The
gate's output arrives at about 157 ps at SS on the placement estimate, and
the macro buffer and its wire add about 50 ps, so 80 ps before the base mean
is about the earliest these pins can be clocked without taking them off
their gate. At FF that is about 45 ps, short of the 58 ps of hold and
uncertainty, and hold buffers at their inputs would make up the rest where a
path needs it. On the routed layout none did: the paths into the line
buffers kept at least +42 ps of hold at FF, since they start at registers
with a clock-to-output delay of their own.

No further group
~~~~~~~~~~~~~~~~

The placed design's worst ``core_clk`` setup path (in the line stitch, from
``rd_ptr[1]`` to ``rd_ptr[6]``) kept 33 ps with ideal clocks, and the routed
layout's worst setup slack is +134 ps at SS, so no path needs useful skew,
and no further group is scheduled. A later group would be added
to ``skew_groups`` with its instances and built by ``insert_buffer
-load_pins`` on its leaf nets, since the tree builder ignores
``set_clock_latency`` on pins.

Achieved latencies
------------------

The tables below are written by ``make figures`` from the sign-off run that
they name, on the final layout with that run's SS and FF parasitics. Every
latency is the late arrival with the SDC's derates, and every offset is
counted from the base group's mean at the same corner.

The schedule binds at SS only. The FF target is the FF base mean plus the
same offset, and the distance to it shows how much of the offset is lost at
FF. On the layout of run 33 the base mean at FF is 0.61 of that at SS, and
the macro offsets are 0.62 to 0.73 of theirs. That is at or above the 0.56
assumed in the derivation above, so the macros keep at least as much of their
early clock at FF as planned.

.. include:: generated/skew_schedule.rst

The tables are those of release 1.5 (run 33), whose project checks read the
sram group at -92.6 to -113.0 ps, the line group at -83.0 to -84.5 ps, and the
base group at 261.8 to 295.8 ps (mean 280.3 ps) with a skew of 34.0 ps.

How the flow builds it
----------------------

- The nine macro clock pins leave their nets before the tree is built, so
  that the tree builder does not give them a macro tree of their own.
- From release 1.2 the gated registers are in the base group like the rest.
  The inferred gates of each clock net and each engine gate are branches of
  their own, which the tree builder builds apart from the trunk. A root buffer
  beside the port feeds the trunk's root and every branch root, and pad
  buffers behind every early root bring its registers onto one target, 295 ps
  at SS on the placement estimate for ``core_clk`` (``clock_base_target``),
  which the sign-off reads some 10 to 20 ps earlier (*Physical design*,
  section Clock gates).
- The four trees (``core_clk``, ``rx_clk``, ``ppi_clk``, ``apb_clk``) are
  built from their ports, ``core_clk`` from the middle of the south edge.
- From release 1.3 the 53 scan lockup latches are sinks of the tree too. Each
  latch behind an inferred gate sits on the gate's own net, which has no tree
  below it. A latch behind an engine gate is a sink of the engine's tree, and
  the tree builder hangs it on the nearest leaf, so the stage moves it back
  to the leaf of the flop that launches into it (10 latches at each grade).
  The latches are level-sensitive and stay out of the base group. The spare
  flops have their clocks tied and are no sinks.
- Each macro gets a buffer beside its clock pin. The stage tries the tree
  nets of the macro's own root (``core_clk`` or its engine's clock gate),
  measures the latency at the pin with each, and keeps the nearest to the
  target. The buffer's size then trims the last 10 to 20 ps. This runs twice,
  because the new loads on the tree move the base mean by about 20 ps.
- A macro on ``core_clk`` may also take a drive buffer of its own beside the
  root buffer, with a long wire from there. Which tree nets lie early and
  near a macro changes with every placement, and on the RTL after run 06 no
  net of the first levels reached the banks in time, which left them 7 to
  22 ps late. The drive buffer is kept only where it comes nearest the
  target, which so far has been the stitch memory in the far corner.
- The stage aims 12 ps earlier than the target (``macro_clock_bias``),
  because the routed wires make the macro pins about that much later against
  the registers than the placement estimate does (run 05).
- Tree nets that drive no register, and the macro buffers' nets, are routed
  on M6 and M7.
- On the routed design the ECO stage extracts every net and gives a macro
  more than 4 ps off its target the size of clock buffer that brings it
  nearest, and routes that buffer's nets again. The flow's extraction with
  the platform's cut resistance reads the macro offsets within about 1 ps of
  the sign-off, where the placement estimate was off by up to 16 ps.
- ``scripts/check_clocks.py`` holds the routed layout to the schedule with
  the sign-off's parasitics (``make signoff``).

Speed grade avtp_vdec_1ghz
--------------------------

The grade's schedule is ``flow/avtp_vdec_1ghz/skew_schedule.tcl``. It was
written before the grade's first tree and has the same groups and offsets as
release 1.0's, for these reasons at 1.000 ns:

- The read paths keep 1000 - 35 - 240 + 105 = 830 ps for the logic behind
  the read data, which needs well under that (the routed read paths kept at
  least 680 ps of slack at 1176.5 ps).
- The paths into the macros lose the 176.5 ps of the period. The tightest,
  into the stitch memory, had 221.1 ps in release 1.0, so the 105 ps offset
  still leaves it about 45 ps. A later macro clock would give these paths
  more, but hold at the macro inputs needs the same 58 ps at FF as before,
  and the offset is what covers it without hold buffers.
- The line buffers can't be clocked earlier than about 80 ps before the base
  mean behind their engine clock gate, so they keep their own group at -80 ps
  rather than the sram group's -105 ps.
- No register group is added. The lane dispatch, which the plan expected to
  need one, kept +121.5 ps without it (run 17), and the grade's worst path
  after the tree was +34.9 ps at the placement estimate.

The placed and routed grade confirmed the offsets: with them, the tree and
its trimming landed every macro within tolerance, and no hold buffer sits at a
macro input (run 18). The figures of release 1.5 at 1 GHz (run 33) are:

.. include:: generated/avtp_vdec_1ghz/skew_schedule.rst

The mean latency at the 32 port registers is 265.1 ps at SS in run 33,
within the 15 ps tolerance of release 1.0's 268.4 ps, with the port registers
on a branch of their own since release 1.2.