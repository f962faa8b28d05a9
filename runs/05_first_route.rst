Run 05: the first routed layout and its whole sign-off
=====================================================

The flow ran from the placed design to GDS for the first time, on the RTL of
commit 0b00f25 with 32 scan chains (25 core, 4 rx, 1 ppi, 2 apb). The clock
tree, repair, global and detailed routing, the two ECO stages and fill took
about 2.5 minutes at 8 threads, and the whole sign-off 23 minutes.

Three faults of the flow were found and mended on the way.

- The routed stages reported the timing of the design without wires.
  Extraction hands its result to the timer only with ``-for_timing``, so the
  route and final reports showed -18 ps of hold where the ECO's own
  extraction showed +8 ps. Every stage now extracts for timing.
- The ECO extracted only the nets near the worst slack, and then found
  nothing to mend. It now extracts every net exactly.
- The sign-off's slack run on the first layout failed hold in shift mode at
  every corner (-47 ps at SS, 16 endpoints) from ``scan_in[19]`` into its
  chain, and ``electrical`` found 24 scan inputs without a port buffer,
  because functional mode holds them at 0 and the port buffering passed them
  over. The tree stage now gives each scan input a buffer, and an
  ``eco_shift`` stage repairs hold under the shift constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, cell area (no taps or fill)
     - 90,982, 13,944 um2
   * - core, utilization
     - 216.00 x 187.92 um, 59.1%
   * - setup slack, worst mode and corner (sign-off)
     - +69.9 ps
   * - hold slack, worst mode and corner (sign-off)
     - +9.7 ps
   * - router violations, DRC, LVS
     - 0, pass on 92 of 460 windows, pass
   * - wire length
     - 624,630 um
   * - SLVT cells
     - 1,098 (1.2%)
   * - hold buffers
     - 2,222, 178 um2 (1.3% of the cell area), none at macro inputs
   * - core_clk base group at SS (sign-off parasitics)
     - 273.7 to 309.5 ps, mean 290.5 ps, skew 35.8 ps

What failed
-----------

The whole run ended ``SIGNOFF FAIL`` with 15 checks passed (lock, size,
placement, grid, lvs, macros, electrical, slack, corners, routing, drc,
exceptions, clocks, constrained, sdc).

- design, bench, coverage, mutants, gatesim, power, ir and goals could not
  run, since ``design.json`` names no bench yet::

     ERROR power        0 of 1 items passed, 439 s
             error run: the design's bench needs "top" and "files"

- equiv, rtl, structure and crossings could not read the final netlist, and
  parasitics missed one net, because the top buffer of the ``scan_en`` tree
  and its net were both named ``scan_en_tree_3_0``::

     ERROR: Cannot add cell `\scan_en_tree_3_0' because a signal with the same name was already created
     fail SS: 1 of 92868 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_3_0

- record had no row in ``runs/signoff.csv``.
- The project's clock check failed two banks of the SRAM group, which the
  sign-off's parasitics put 16 ps after their target of 115 ps before the
  base mean::

     check_clocks: FAIL group sram: u_reasm_buffer.g_bank[2].u_sram.u_macro/clk at 190.7 ps, target 175.5 +- 15
     check_clocks: FAIL group sram: u_reasm_buffer.g_bank[0].u_sram.u_macro/clk at 191.2 ps, target 175.5 +- 15

The buffers of the ``scan_en`` tree are now named ``scan_en_buffer_*``. The
SRAM group is run 06's subject.

Not checked: IR drop and power (no bench), the hand-off views against a top.
