Run 21: first gated run, synthesis gating with the stock tree
=============================================================

This is the first layout of release 1.2. Synthesis infers a kit gate
(``ICGx1_ASAP7_75t_R``) for every register bank with an enable of at least 16
bits, the scan swap moves every gate's test enable onto ``scan_en``, and the
flow runs to the tree stage with the clock tree script of release 1.1. The RTL
is still release 1.1's (commit 040d332 and the work tree after it).

Synthesis
---------

Four widths were synthesized side by side to see what the gating reaches
before any layout.

.. list-table:: Inferred gates by the least bank width (synthesis report)
   :header-rows: 1

   * - least bits
     - gates
     - bits behind a gate
     - enables kept as a multiplexer (late or untimed)
   * - 2
     - 2,061
     - 11,597
     - 4,241
   * - 4
     - 2,044
     - 11,546
     - 4,241
   * - 8
     - 1,549
     - 11,528
     - 4,241
   * - 16
     - 781
     - 11,253
     - 4,276

Synthesis splits a wide enable over several gates by drive, with no regard to
where the registers end up (at 16 bits: 230 enables, 9 to 207 registers a
gate). Of release 1.1's own power on the workload, the registers that the
16-bit run gates drew 10.7 mW (5.1 in the engines, 5.5 elsewhere) and those
that it leaves drew 6.3 mW, 2.7 of them in the slot table of the reassembly
control, whose enables are late.

The stock tree with gates
-------------------------

With the gates as sinks of the tree, the tree builder put them at the leaf
level and balanced the registers behind them against the rest by making the
whole tree one level deeper::

    cts: core_clk base group 16290 sinks, late latency at SS 315.4 to 343.3, mean 332.8 ps
    [INFO CTS-0901]  Latency 300.4 - 327.0 ps, skew 26.6 ps, largest slew at a register 69.8 ps

Release 1.1's tree stage read 284.4 to 303.0 ps. The latest path ran through an
engine gate and then an inferred gate behind it. Marking the inferred gates as
leaves of the tree made it worse (338 to 371 ps, 126 ps of slew behind the
weakest gates), and hanging each gate, or a buffer for a group of gates, on the
built tree overloaded the nets that it took (engine gates reached 436 ps).

.. list-table:: Tree stage at SS, placement estimate
   :header-rows: 1

   * - run
     - base group (ps)
     - mean (ps)
     - note
   * - release 1.1 (run 19)
     - 284.4 to 303.0
     - 292.3
     - two engine gates
   * - gates as sinks
     - 315.4 to 343.3
     - 332.8
     - 781 gates one level below the leaf buffers
   * - gates as leaves of the tree
     - 338.1 to 370.9
     - 353.9
     - 126 ps slew at the registers
   * - gates hung on the tree
     - 218 to 534
     - 305
     - 70 buffers over-load the nets they take

The stock structure can't hold the 350 ps cap and the port-register latency of
268.4 ps at once, so the gates get a structure of their own (run 22).

Not done in this run: routing, sign-off, power.
