Run 10: macro clocks trimmed on the routed design, and the whole sign-off with the bench
=======================================================================================

The third routed layout takes the RTL of commit b8c48cd, the first with the
stream ID fix of run 09, and the flow of commit d6d1555. The whole sign-off
ran with ``--record`` into ``build/signoff/full`` in 29 minutes at 8
threads, now with the testbench, and ``make signoff`` then ran the project's
checks on its parasitics.

.. figure:: 10_final_layout.png

   The final layout of run 10.

Cause and fix
-------------

The flow of run 06 took the RTL of b8c48cd through to a slack run, and the
project's clock check failed: on that placement the tree had no early net
near the banks, so all four sat 11 to 22 ps late, and once the drive buffer
from the root cured that, engine 0's line buffers came out 16 ps early::

   check_clocks: FAIL group sram: u_reasm_buffer.g_bank[3].u_sram.u_macro/clk at 200.3 ps, target 178.0 +- 15
   check_clocks: FAIL group line: g_engine[0].u_slice_engine.u_line.bank[0].u_sram.u_macro/clk at 193.6 ps, target 209.6 +- 15

The placement estimate alone cannot place these pins within 15 ps on every
placement. The flow's extraction with the platform's cut resistance, however,
read the macro offsets within 1 ps of the sign-off on the same layout (base
mean 285.6 against 289.6 ps). The ECO stage now measures each macro clock on
the full extraction and resizes its buffer where it is more than 4 ps off::

   eco: clock of g_engine[0].u_slice_engine.u_line.bank[0].u_sram.u_macro 190.5 ps to 212.8 ps with BUFx4_ASAP7_75t_L, target 205.6
   eco: clock of u_line_stitch.u_stitch_ram.u_macro 171.8 ps to 173.8 ps with BUFx4_ASAP7_75t_L, target 180.6

.. list-table::
   :header-rows: 1

   * - group (target from the base mean)
     - before the trim
     - run 10
   * - sram (-105)
     - -102.2 to -114.9 ps
     - -102.2 to -111.9 ps, pass
   * - line (-80)
     - -74.4 to -96.0 ps, 2 fail
     - -74.4 to -75.1 ps, pass
   * - base group at SS
     - 271.5 to 308.4 ps, skew 36.9
     - 271.5 to 305.7 ps, skew 34.2, pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (sign-off)
     - +131.7 ps (func SS)
   * - hold slack, worst mode and corner (sign-off)
     - +11.0 ps (FF)
   * - setup and hold at SS, FF (flow's own extraction, final)
     - +120.8 / +30.2 ps, +534.0 / +11.3 ps, TNS 0
   * - global route overflow
     - 1 gcell edge 1 track over the adjusted capacity, with free tracks
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - cells, cell area, utilization
     - 90,746, 13,963 um2, 59.1% (core 216.00 x 187.92 um)
   * - SLVT cells
     - 1,594 (1.8%)
   * - hold buffers
     - 2,106, 173 um2 (1.2% of the cell area), none at macro inputs
   * - clock latency and skew (sign-off)
     - 268.0 ps, 32.5 ps; port registers within 14.2 ps of the mean
   * - core_clk mean latency at the port registers (``ptp_time_ns``)
     - 268.4 ps at SS, 171.2 ps at FF
   * - largest clock-path slew
     - 109.7 ps at SS (a macro clock buffer's output), 79.2 ps at FF
   * - power on the workload, macros included
     - 66.1 mW
   * - static IR drop (sign-off, workload)
     - 0.70% (4.9 mV)
   * - workload throughput
     - 721.9 Mpixel/s (goal 710)

What failed
-----------

The run ended ``SIGNOFF FAIL`` with 22 checks passed, among them every
layout, timing and deck check, bench, coverage, design, structure, goals and
faults. The project's checks passed::

   check_clocks: PASS (0 failures)
   check_cells: PASS (0 failures)

- gatesim, equiv, rtl, power and ir passed every item but one: rows of
  ``signoff/pending`` under which nothing fails any more
  (``nothing fails under the pending row avtp_vdec:power: remove the row``).
  Those rows are removed.
- mutants is open: 22 of 30 mutants over all modules are caught, against 85%.
- crossings is open on two entries of the configuration::

     fail qualified/u_rx_status.hold_level: u_ppi_status.g_events.hold_event: matches no crossing that an earlier entry has not taken
     fail reset/apb_rst_n#2: apb_rst_n to u_apb_regs.config_error: stage 1 of 2 (u_apb_regs.config_error) must feed one flip-flop of its own clock and nothing else

``signoff/pending`` now lists exactly these three misses, which would make
the verdict ``SIGNOFF OPEN``. ``runs/signoff.csv`` holds this run's figures.

Not checked: the hand-off views against a top, and the shift-mode figures of
the project's checks (they read the functional SDC).
