Run 23: least bank width of the inferred gates
==============================================

Synthesis puts a gate in front of a register bank with an enable only if the
bank has at least ``clock_gate_min_bits`` bits. Narrow banks add gates and
save more register clock power; each gate costs its own clock power and a
sink of the tree. We laid out the block at 850 MHz with four widths, each in a
checkout of its own with only that setting changed (commit 593984e, which holds
the engine gates by activity, the gate branches and the cloning by
location), and ran the sign-off's power check on each final layout
(``signoff run signoff/avtp_vdec.toml --only power``, the locked workload at
seed 1). Width 16, the first setting, was measured in a whole sign-off of a clean
checkout of commit 593984e.

.. list-table:: Power on the workload at 850 MHz (mW)
   :header-rows: 1

   * - least bits
     - gates from synthesis
     - gates after cloning
     - ``power_mw``
     - ``macro_power_mw``
     - sequential
     - clock
     - combinational
     - standard cells
     - setup at SS, flow (ps)
   * - 2
     - 2,061
     - 879
     - 49.96
     - 36.88
     - 6.98
     - 5.24
     - 0.86
     - 13.08
     - +123.4
   * - 4
     - 2,044
     - 868
     - 49.99
     - 36.87
     - 7.02
     - 5.22
     - 0.89
     - 13.13
     - +127.7
   * - 8
     - 1,549
     - 965
     - 50.34
     - 36.87
     - 7.05
     - 5.54
     - 0.89
     - 13.47
     - not kept
   * - 16
     - 781
     - 809
     - 50.18
     - 36.88
     - 7.20
     - 5.23
     - 0.87
     - 13.30
     - +34.3
   * - 32
     - 294
     - 604
     - 52.10
     - 36.88
     - 8.63
     - 5.59
     - 1.00
     - 15.22
     - not kept

Release 1.1 drew 26.1 mW in its standard cells (run 20), so every width from
2 to 16 is near the aim of 50%. The cloning by location merges the small gates
of one enable, so the count of gates on the layout differs little between 2
and 8 bits. We take 4 bits: within 0.05 mW of 2 bits, with fewer gates from
synthesis and the best setup slack after routing. At 16 bits the worst setup
paths ran from the VLC decoders' offset registers into the enables of the
gates of their word registers (+34.3 ps); with narrower banks synthesis gates
those words differently and the worst path is elsewhere. At 32 bits the
registers of narrow enables keep their multiplexers and the sequential power
rises by 1.6 mW.

The macro part is 36.9 mW in every run, 3.1 mW below release 1.1's 40.0 mW,
because the line buffers stop with their engines.

Not done in these runs: the rest of the sign-off, and the speed grade, which
takes the same width.
