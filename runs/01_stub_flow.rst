Run 01: the flow on the stub
============================

The top of the RTL had only its ports, so the first pass ran on a private stub
with the same ports, the nine macros behind the SRAM wrappers, the
synchronizer, reset and clock-gate wrappers, and about 10,000 flops over the
four clocks (52,000 cells). Every stage from synthesis to the placed design
ran, in 25 s of layout at 8 threads.

Two findings changed the flow before the full RTL arrived.

Reset bypass folded into the reset gating
-----------------------------------------

The placed design had paths from ``core_rst_n`` to the data pins of core
flops in functional mode, where ``scan_mode`` is 0::

   core_rst_n (in)
   _076236_/Y (OA222x2_ASAP7_75t_L)    A1=1  A2=core_rst_n  B1=scan_mode=0 ...
   gen_engine[0].u_recon.stage[2][12]$_SDFF_PP0_/D

Synthesis had merged the ``reset_sync`` bypass multiplexer with the
synchronous reset logic behind it and added the consensus term
``core_rst_n | stage2``, so the case analysis on ``scan_mode`` no longer cut
the path. The synchronizer, reset and clock-gate wrappers are now kept whole in
synthesis. After that the only paths from the reset ports end at the
``reset_sync`` clear pins.

Scan ports in functional mode
-----------------------------

With false paths on the scan ports in functional mode, ``check_setup`` counted
24 unconstrained endpoints: the scan outputs and the SI pins of the first flop
of each chain. A maximum delay from the inputs did not help, because a path
from a port without a clock counts as unconstrained. The functional SDC now
holds ``scan_in`` at 0 by case analysis and bounds ``scan_out`` by the shift
period, and both modes' gates are clean.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 51,667
   * - scan flops, chains
     - 9,973, 24
   * - setup WNS at SS after placement
     - -16.5 ps
   * - utilization placed
     - 52.6%

Not checked: nothing of this run stands for the real design's timing or size.
