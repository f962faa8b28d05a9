Run 07: scan shift and unknown outputs after reset
===================================================

The final database of the routed layout (``build/flow/stages/final.odb``)
holds 19,669 scan flops in 32 chains: 25 core
chains of 651 or 652 flops, four rx chains of 504 or 505, one ppi chain of 662
and two APB chains of 350. The sign-off does not trace chains, and it does not
look for unknown outputs after reset, so we added two checks of our own.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - what it checks
   * - ``make scan-shift``
     - final database, stitch chain table
     - every chain shifts a pattern from ``scan_in`` to ``scan_out``
   * - ``make xcheck``
     - RTL with the kit's clock gate and SRAM models
     - no output is unknown after every reset is released

Both are in ``scripts/checks.mk`` and write under ``build/checks/``.

Scan shift
----------

The layout tool writes the netlist from the final database without fill and
tap cells. ``scripts/scan_shift.py`` first traces each chain in the netlist
from ``scan_in[i]`` through buffers and inverters to the next ``SI`` pin, and
compares the count and the first and last flop with the table that the stitch
stage writes (``scan_chains.rpt``). Every hop through ``SDFH`` inverts, and
repair has put inverter pairs on some hops (0 to 60 inverters on a chain, all
even), so a chain of odd length shows the complement of its input.

The simulation holds ``scan_mode`` and ``scan_en`` at 1, drives one 10 ns
shift clock into all four clock ports and keeps the resets released. The cell
models are read from the SS Liberty of all three thresholds by Yosys, with the
clock gate written as a latch and an AND because its Liberty view has no
function. The SRAMs are black boxes, since no chain passes through them.
Verilator builds the model on 4 threads.

Each ``scan_in`` gets a flush of ``0011`` for 694 cycles, then 694 cycles of
its own pseudo-random bits, then 670 cycles more so that the random part comes
out of the longest chain. From cycle ``L`` on, ``scan_out[i]`` must equal
``scan_in[i]`` of ``L`` cycles before, with the chain's polarity, where ``L`` is
the chain's length in the table. The flush alone would pass a chain that is
4 flops short, so the random part decides the length. A failing output is
matched against every scan input, delay and polarity to name what it follows.

Verilator has only two states. We start it from random register values and run
two seeds, so a bit that the flush does not set shows as a mismatch in at
least one of them.

Unknown outputs after reset
---------------------------

``scripts/xcheck/xcheck_tb.sv`` starts the RTL from X in the four-state
simulator, runs the four clocks at their functional periods, holds every reset
for 200 ns, releases them together and idles for 2 us. On each falling edge of
its clock it samples every output: ``ppi_tx_request_hs``,
``ppi_tx_request_hs_clk``, ``ppi_tx_valid_hs``, ``ppi_tx_data_hs`` on
``ppi_clk``, and ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, ``irq`` and
``scan_out`` on ``apb_clk``. It also fails if ``apb_pready`` is not X before
the first clock edge, which would mean the run did not start from X.

The data outputs are held to the same rule as the control outputs. The PPI
outputs are specified low during a PPI reset, so ``ppi_tx_data_hs`` has no
undefined state. ``apb_prdata`` outside a read access is the only output the
specification leaves undefined, but the RTL clears it, so we check it too.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - bad input
   * - scan shift
     - PASS, 32 chains, 19,669 flops, both seeds
     - FAIL, chain 5 follows ``scan_in[6]``
   * - trace of the netlist
     - every chain as the stitch table gives
     - FAIL on chains 5 and 6 after 99 flops
   * - unknown outputs after reset
     - PASS, 4,000 samples, none unknown
     - FAIL, 750 samples unknown

On the final netlist::

   seed 1: 2058 shift cycles, flush 694, longest chain 662
   seed 2: 2058 shift cycles, flush 694, longest chain 662
   scan_shift: PASS (32 chains, 19669 flops)

   xcheck: PASS (4000 samples, none unknown)

The scan shift took 2.5 minutes, nearly all of it in the Verilator build,
with C++ optimization off. Each simulation took 0.2 to 0.5 s. The RTL check
took under a second.

Seen to fail
------------

For the scan check, ``SCAN_BREAK=5`` moves the ``SI`` pin of the 100th flop
of chain 5 (``u_core_status.hold_level[27]``) onto the output of the 99th flop
of chain 6, in a copy of the netlist::

   scan_shift: FAIL chain 5: trace after 99 flops the chain reaches nothing
   scan_shift: FAIL seed 1 chain 5: 360 of 1407 cycles wrong, scan_out follows scan_in[6] after 651 cycles, inverted
   scan_shift: FAIL seed 2 chain 5: 375 of 1407 cycles wrong, scan_out follows scan_in[6] after 651 cycles, inverted
   scan_shift: FAIL (4 failures)

Only the random part differs, because every chain gets the same flush. The
trace also fails chain 6, whose 99th flop now drives two scan inputs, while
its own shift still passes.

For the RTL check, ``XCHECK_PATCH=scripts/xcheck/running_without_reset.patch``
takes the reset off the PPI ``running`` flag in ``csi2_tx``, which drives
``ppi_tx_request_hs_clk``. The flag then stays unknown through the idle run,
and so does the output::

   ERROR: scripts/xcheck/xcheck_tb.sv:86: xcheck: ppi_tx_request_hs_clk is unknown at 202616 ps: 000000000000000X
   ERROR: scripts/xcheck/xcheck_tb.sv:126: xcheck: FAIL (750 of 4000 samples unknown)

Both exit with status 1 (make's status 2). A missing database, an unparsed
line of the chain table or of the response, a build or simulation error and
a missing PASS line also fail.

Not checked
-----------

- The shift runs with no delays, and every clock is in phase, so hold on the
  chain hops is left to the sign-off's shift mode.
- The scan check holds the resets released. It does not check capture, nor
  that ``scan_mode`` hands each reset to its port.
- The RTL check idles every input, so an output that goes unknown only with
  traffic or with an APB access is not seen. It releases the four resets
  together and not one at a time.
- The netlist is the final database of the time of the run. The flow was
  running again during this run, so the check must be repeated on its next
  final database.
