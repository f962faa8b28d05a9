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
``core_clk`` latency. The figure we hand over is the mean ``core_clk`` latency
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

Port budgets
------------

All budgets count from the mean clock arrival at the block's own registers.
Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (func)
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

The resets are asynchronous inputs. Scan ports are timed only in shift mode,
with the budgets written in the shift constraints.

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

RTL freeze
----------

The RTL is frozen at commit b8c48cd, the last change of ``rtl/``. The
testbench's runs (twelve since run 14) pass on it, coverage reaches the 90%
bar, and the flow takes it to a routed layout. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in ``runs/``. Tests, constraints
and the flow may still change.
