Run 08: the project's sign-off checks on bad inputs
===================================================

``make signoff`` ends with ``scripts/check_clocks.py`` and
``scripts/check_cells.py``, which read the figures that
``scripts/clock_figures.tcl`` takes from the final database and the
sign-off's parasitics. Each was run once on an input made bad on purpose, in
a scratch copy, and failed with exit status 1. Run 05's real figures also
failed the clock check, on two SRAM clocks (see that record).

Clock check
-----------

In a copy of the SS sink table of run 05, the clock pin of
``u_core_ctrl.cfg_ptp_time[1]`` was set to 402 ps::

   check_clocks: FAIL core_clk latency 402.0 ps at u_core_ctrl.cfg_ptp_time[1]$_DFF_P_/CLK, over 350
   check_clocks: FAIL 1 core_clk sinks over 350 ps
   check_clocks: FAIL base group skew 128.3 ps (u_ycocg_rgb.a_data[0]$_DFFE_PP_/CLK to u_core_ctrl.cfg_ptp_time[1]$_DFF_P_/CLK), over 80
   check_clocks: FAIL (3 failures)

The SDC sets no clock-path slew limit, so that part of the check only
reports. Given a scratch SDC with ``set_max_transition -clock_path 60``, the
check held the real figures to it and failed::

   check_clocks: FAIL SS: 415 clock-path pins over 60 ps, such as ['clkbuf_2_0_0_core_clk/A', ...]
   check_clocks: FAIL FF: 103 clock-path pins over 60 ps, such as ['clkbuf_2_0_0_core_clk/A', ...]

These are buffer inputs on the trunk. The sign-off's own limit of 60 ps at TT
holds at the register clock pins, where ``clocks`` passed.

Cell check
----------

In a copy of the final DEF every RVT master was renamed to its SLVT twin::

   check_cells: 90133 cells, 13927.7 um2; SLVT 87473 (97.0%)
   check_cells: FAIL SLVT 87473 of 90133 cells (97.0%), over 28%
   check_cells: FAIL (1 failures)

In another copy the driver of a bank's ``wd_in`` net was renamed to
``hold999999``, and the count of hold buffers at the macro inputs went from
0 to 1, which shows that the trace from the macro pins back through the hold
buffers finds them.

A missing table, an empty table or a master without a LEF also ends either
check with a failure, and ``clock_figures.tcl`` stops when the sign-off's
SPEF is missing.
