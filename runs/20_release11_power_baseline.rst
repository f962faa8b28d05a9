Run 20: release 1.1's power split and clock gating, the baseline for release 1.2
================================================================================

Release 1.2 gates the register clocks. We take the power that it has to
beat, the clock gating that release 1.1 already has and the shift timing of
its gated engines from the whole sign-off and the final databases of run 19
(commit f1d28bb), one of each for each grade, on the same workload (the test
workload at seed 1, about 106 us). Nothing was laid out again except one
floorplan on the current RTL, for the pin table.

Power on the workload
---------------------

.. list-table:: Release 1.1 power on the workload (run 19, TT, mW)
   :header-rows: 1

   * - figure
     - avtp_vdec (850 MHz)
     - avtp_vdec_1ghz
   * - total (``power_mw``)
     - 66.11
     - 73.93
   * - macros (``macro_power_mw``)
     - 40.01
     - 43.59
   * - sequential cells (``sequential_power_mw``)
     - 16.93
     - 19.80
   * - clock network (``clock_power_mw``)
     - 8.06
     - 9.43
   * - combinational cells (``combinational_power_mw``)
     - 1.11
     - 1.11
   * - internal (``internal_power_mw``)
     - 40.45
     - 47.39
   * - switching (``switching_power_mw``)
     - 5.97
     - 6.84
   * - leakage (``leakage_power_mw``)
     - 1.19
     - 1.20
   * - standard cells (total less macros)
     - 26.10
     - 30.34
   * - release 1.2 bar (60% of the standard cells)
     - 15.7
     - 18.2

The standard-cell power is the sum of the sequential, clock and
combinational groups. The internal, switching and leakage figures are the
report's own split and do not add up to the total. We did not look into
the difference, and the bars rest on the group figures alone.

The sequential group and the clock network together are 25.0 mW of the
26.1 mW at 850 MHz and 29.2 mW of 30.3 mW at 1 GHz, so the bar can only be
reached by stopping register clocks. The combinational logic and the leakage
cannot make up the 10.4 mW (850 MHz) and 12.1 mW (1 GHz) on their own.

Clock gating in release 1.1
---------------------------

``make gating-figures`` (``scripts/gating_figures.py``) reads the sign-off's
netlist of the final layout (``layout/final.v`` in its folder), traces every
register clock through buffers, inverters and clock gates to its port, and
takes the toggle rates at the register clock pins from the sign-off's
activity. It writes ``gates.tsv`` and ``gating_figures.txt`` into the level's
checks folder, and ``make signoff`` now runs it among the project's checks.
On run 19's two folders::

    $ make gating-figures SIGNOFF_DIR=.../build/signoff/full
    gating_figures: registers 19677
    gating_figures: registers_behind_gates 5730
    gating_figures: registers_behind_gates_pct 29.12
    gating_figures: gates 2
    gating_figures: edges_removed_pct 1.128

.. list-table:: Clock gating on the workload (run 19)
   :header-rows: 1

   * - figure
     - avtp_vdec (850 MHz)
     - avtp_vdec_1ghz
   * - registers
     - 19,677
     - 19,677
   * - registers behind the two engine gates
     - 5,730 (2,865 each), 29.1%
     - 5,730 (2,865 each), 29.1%
   * - ``core_clk`` toggles at each gate's output, duty
     - 1.644e9/s of 1.701e9/s, 0.483
     - 1.933e9/s of 2.000e9/s, 0.483
   * - edges removed at each gate
     - 3.35%
     - 3.36%
   * - register clock edges removed in all
     - 1.13%
     - 1.14%

The engine gates close for only 3.4% of the workload. The other 10,560
``core_clk`` registers and the 3,387 registers of the three slower clocks are
not gated at all. This is the room that release 1.2 has to fill.

The script was seen to fail on each kind of bad input. With one gate's
output left out of the activity (``GATING_DROP``) it stops before writing
anything::

    $ make gating-figures SIGNOFF_DIR=.../build/signoff/full GATING_DROP='g_engine[1].u_clock_gate.u_icg.GCLK'
    gating_figures: FAIL the activity holds neither pin g_engine[1].u_clock_gate.u_icg.GCLK nor its net _020487_

A missing netlist, an extra line in the activity that has one figure, a
stray semicolon in the netlist and a gate whose clock input was moved to a
logic net gave, in turn::

    gating_figures: FAIL no netlist at build/signoff/full/layout/final.v
    gating_figures: FAIL /tmp/act_bad.tcl:1001: cannot read 'set "::so::activity(foo)" {1.0}'
    gating_figures: FAIL /tmp/bad_parse.v:373503: '.' expected, ';' found
    gating_figures: FAIL clock of g_engine[0].u_slice_engine.above$_DFFE_PP_ cannot be traced to a port: net _000001_
      is driven by no port, clock buffer, inverter or clock gate

The gated synthesis netlist that release 1.2 is developed against has no
activity yet, so it was read with ``--structure-only`` alone. It parses in
4 s and every register traces to its port:

.. list-table:: Gated synthesis netlist, structure only
   :header-rows: 1

   * - figure
     - value
   * - registers
     - 19,677
   * - clock gates (746 on ``core_clk``, 19 on ``rx_clk``, 18 on ``ppi_clk``)
     - 783
   * - registers behind a gate
     - 11,667 (59.3%)
   * - gates behind an engine gate
     - 384 (192 each)
   * - registers per gate
     - 9 to 207, median 15

Only the two engine gates take ``scan_en`` at SE. The other 781 have SE tied
low by a tie cell, so in shift their registers see the shift clock only while
their functional enable is high.

Shift timing of the gated engines
---------------------------------

``make shift-clocking`` (``scripts/shift_clocking.tcl``) loads a stage as the
shift ECO loads it, both corners and the flow's shift SDC, and counts the
registers that no edge of any clock triggers. It also compares that count
with the timer's own list of clock pins without a clock. On run 19's final
databases no register is left untimed in shift::

    $ make shift-clocking SHIFT_STAGE_DIR=.../build/flow/stages
    shift_clocking: final, avtp_vdec.shift.sdc: 19677 registers, 0 not triggered by any clock, 0 listed by the timer without a clock
    shift_clocking: PASS

The layout tool's timer holds ``scan_en`` at 1 through the buffer tree to both
engine gates' SE. It then disables only the gate's CLK to GCLK arc that holds
when ENA and SE are both low, and the other arcs of the cell still carry
both edges. The 2,865 registers behind each gate keep their rising clock
(203 ps latency at SS on ``g_engine[0].u_slice_engine.above``) and their shift
checks. ENA held at 1 by a further case analysis changed nothing. The gated
synthesis netlist, read with the shift SDC and ideal clocks in a session of
its own, also left none of its 19,677 registers untimed.

.. list-table:: Registers without a triggering clock in the flow's shift timing
   :header-rows: 1

   * - database
     - hand-off shift SDC
   * - release 1.1, 850 MHz, final
     - 0
   * - release 1.1, 1 GHz, final
     - 0
   * - gated synthesis netlist (ideal clocks)
     - 0
   * - release 1.1, 850 MHz, one gate's clock arc cut
     - 2,865 (FAIL)

The count is zero, so the flow keeps the hand-off shift SDC and no flow-only
variant was added. The check runs in ``make signoff``, and it will fail on
release 1.2's final database if a timer ever stops an inferred gate. To see it
fail, ``SHIFT_CUT_GATE`` disables one gate's CLK to GCLK arc::

    $ make shift-clocking SHIFT_STAGE_DIR=.../build/flow/stages SHIFT_CUT_GATE='g_engine[0].u_clock_gate.u_icg'
    shift_clocking: final, avtp_vdec.shift.sdc: 19677 registers, 2865 not triggered by any clock, 2865 listed by the timer without a clock
    shift_clocking: FAIL 2865 registers untimed in shift, first g_engine[0].u_slice_engine.above$_DFFE_PP_/CLK

The reference abstract and the pin table
----------------------------------------

Release 1.0's abstract is now committed as ``flow/reference/avtp_vdec.lef``.
It is ``make abstract`` of run 19's release layout, whose final DEF equals
that of runs 10 to 16. ``flow/view_abstract.tcl`` was run again on that
final database and wrote the same file byte for byte. ``make pin-table``
writes ``flow/pins.tsv`` from the reference, and its 351 rows equal those of
the grade's former table. Both levels now place their pins from it.

``make floorplan THREADS=4`` on the current RTL (synthesis and floorplan in
12 s) placed all 351 signal pins exactly on the reference's shapes. Its DEF
equals run 19's release floorplan DEF except one word: ``core_clk`` is now
PLACED like every other pin, where the pin placer left it FIXED. Its pins
section equals the grade's floorplan DEF of run 19, and ``make GRADE=1ghz
floorplan THREADS=4`` wrote that DEF again byte for byte. A table without
``scan_mode`` stopped the floorplan::

    Error: floorplan.tcl, 129 floorplan: /tmp/fpbad/pins.tsv misses the ports scan_mode

``make lef-check`` holds either level's abstract to the reference without
``GRADE``. On the abstracts of run 19's two final databases it passed, and
with one pin moved on the 850 MHz abstract it failed::

    $ make lef-check LEF_ABSTRACT=/tmp/abs850/avtp_vdec.lef
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's
    $ make GRADE=1ghz lef-check LEF_ABSTRACT=/tmp/abs1g/avtp_vdec.lef
    check_lef: PASS avtp_vdec 220.32 x 192.24 um, 353 pins, 471 pin shapes, obstructions on 13 layers, equal to release 1.0's
    $ make lef-check LEF_ABSTRACT=/tmp/abs850/avtp_vdec.lef LEF_MOVE_PIN='ptp_time_ns[3]'
    check_lef: pin ptp_time_ns[3]: shapes [('M5', 84.288, 0.0, 84.312, 0.084)] against [('M5', 84.24, 0.0, 84.264, 0.084)]
    check_lef: FAIL 1 differences

Not run here
------------

- The layout beyond the floorplan and the whole sign-off. Because of the
  PLACED status of ``core_clk``, release 1.0's final DEF is no longer
  expected to come out byte for byte.
- ``make project-checks`` as a whole. Its three new parts ran one by one on
  run 19's folders, and ``make lef-check`` only on abstracts given with
  ``LEF_ABSTRACT``, not through ``make abstract``.
- The gating figures of the gated netlist on a workload, which need its
  sign-off activity.
- Scan shift through the 781 inferred gates whose SE is tied low.
