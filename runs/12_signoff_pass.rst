Run 12: the whole sign-off passes
=================================

The whole sign-off ran with ``make signoff SIGNOFF_DIR=build/signoff/run12``
on commit d0bc884: the layout of run 10 (RTL b8c48cd, flow d6d1555, no stage
rebuilt, since no stage input changed), with the testbench, cases and empty
``signoff/pending`` of that commit. It took 31 minutes at 8 threads::

    PASS  gatesim      22 of 22 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 99 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout, timing and power figures equal run 10's (setup +131.7 ps at SS,
hold +11.0 ps at FF, IR drop 0.70%, 66.1 mW, 0 DRC and router violations).
The project's checks that ``make signoff`` runs after the command passed on
the run's parasitics: ``check_clocks`` (latest sink 305.7 ps, skew 34.2 ps,
SRAM group -102.2 to -111.9 ps from the base mean against -105, line group
-74.4 to -75.1 ps against -80, port-register mean 268.4 ps at SS and 171.2 ps
at FF), ``check_cells`` (SLVT 1.8%, hold buffers 1.24% of the cell area, none
at macro inputs, utilization 59.1%), ``scan_shift`` (32 chains, 19,669
flops) and the four-state check (4,000 samples, none unknown).

What changed since run 11
-------------------------

Only tests. The RTL is still b8c48cd.

- The generated case ``slots`` and the run ``test=slots``: four streams at
  slice height 2 on 32 slots, the least the enable rule allows. Each row is
  presented about one row period after it is sent, so all 32 slots hold a
  chunk once in every row period and the last chunk to arrive takes the last
  free slot, and every row is decided in the middle of a fragment of the next
  row. The model tests check both properties; the check of row times failed
  on the first draft, whose times fell on fragment starts, and passed once
  they were moved into fragments.
- ``test=resets`` checks the rx release latency that the specification now
  states: of eight one-beat frames from the first ``rx_clk`` edge after the
  release, seven are counted as ignored. With the reset synchronizers' bypass
  selected in functional mode the simulator counted eight and the run failed.

Mutants
-------

Same draw as runs 09 and 11 (default seed)::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

``test=slots`` caught the slot-state mutant (``reasm_ctrl.sv:365``, slot 18
never free: the last chunk of a row period finds no slot, and its row goes
out as fill) and the open-fragment kill mutant (``reasm_ctrl.sv:366``, which
kills the fragment of the next row that is open when a row is decided).
``test=resets`` caught the reset synchronizer mutant (``reset_sync.sv:24``).

Survivors, with what is known of each. No proof was made for any of them; the
sign-off's own proof did not finish within its time on this design.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - status
   * - ``substream_lane.sv:235`` (all)
     - group reports are popped after the engine has finished parsing the line
     - open, not analysed in full: the reports of a line are expected to be
       used up before its parse ends, which would make the guard redundant
   * - ``media_clock.sv:147`` (all)
     - stream 0 keeps its "current timestamp known" flag at loss of sync
     - open; by reasoning no input shows it: every reader of the flag also
       needs the stream active, and only a new synchronization makes it
       active, which sets the flag
   * - ``rate_control.sv:50`` (all)
     - the lower clamp tests ``sum < -2047`` in place of ``sum < -2048``
     - open; by reasoning no input shows it: at ``sum = -2048`` both forms
       give -2048
   * - ``tx_fifo.sv:77`` (control)
     - the tx FIFO's write side ignores resets
     - open, not analysed in full: ``test=resets`` and ``test=reset_min``
       apply core and ppi resets in mid-traffic and still passed with it; no
       run was written for it

Hand-off views
--------------

``make views`` wrote the views from the final database of run 10, each
corner's Liberty in a session of its own with only that corner loaded. The
first entry of the ``irq`` clock-to-output rise table reads 354.5 ps in the
SS view, 246.5 ps in TT and 186.0 ps in FF, so the fast view carries fast
delays and does not hide hold at the top. The views have not been read by a
top.

Not run here: ``signoff run --release``, and a second mutant draw with
another seed.
