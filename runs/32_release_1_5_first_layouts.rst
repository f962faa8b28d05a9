Run 32: first layouts of the mended RTL
=======================================

Release 1.5 is release 1.4's register revision in the RTL, with three faults
mended (the adapted line period's wrap, synchronization on a late row 0, and a
stop on a stale stopped flag). The RTL now carries everything, so both grades
are laid out from it again. This run took the first layouts to a whole
sign-off each and found two electrical faults of the flow.

What was run
------------

- The machine was new. At commit 0d7ccba's RTL (with 267dafd's flow),
  ``make gds`` at 8 threads took 4 min 47 s from synthesis to GDS at
  850 MHz, and ``make GRADE=1ghz gds`` about as long.
- ``signoff run ... --only lock,design,bench`` at 850 MHz passed (18 of 18
  bench items, 721.9 Mpixel/s).
- ``make signoff`` and ``make GRADE=1ghz signoff`` side by side on the
  working tree of commit 60955ea. The 1 GHz run was stopped after 25
  minutes and the 850 MHz run after 35, once each had failed electrical and
  the cause was known, so neither wrote report.json, and gatesim, mutants,
  drc, power, ir, goals, faults and record did not run. Their lines are in
  ``runs/32_signoff_excerpts.txt``.

The router's figures at the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - setup WNS at SS
     - +135.1 ps
     - +36.7 ps
   * - hold WNS at FF
     - +13.9 ps
     - +10.1 ps
   * - cells, cell area
     - 73,795, 12,639.4 um2
     - 74,575, 12,693.4 um2

Faults and fixes
----------------

Every check that ran passed but electrical:

::

    FAIL  electrical   11 of 13 items passed, 930 s
            fail slew/func/SS: 1 pins over; worst u_reasm_buffer.bank_wdata[207]$_DFFE_PP_/SI 0.3252 ns (at most 0.32)
    FAIL  electrical   12 of 13 items passed, 1053 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The SI pin is the first flop of scan chain 7, 245 um from its scan input's
buffer at the south edge. The buffer was a ``BUFx6f`` up to the functional
ECO, and the shift ECO's hold repair took it down to ``BUFx2`` to add delay
for the chain's first flop. The router's timer read 303 ps there, under the
cells' 320 ps, and the sign-off's extraction 325 ps. The functional ECO
already works to a flow-only limit of 250 ps for this gap, and the shift ECO
now sets it too (commit b647d8b). The buffer then stays a ``BUFx4``, and no
pin of the final database reads over 270 ps in the router's timer with the
scan ports' case analysis taken off, at either grade.

At 1 GHz the port buffer of ``core_rst_n`` and the two buffers behind it
(``load_slew6123``, ``input47``) were in the placed design and gone after
the tree stage, whose setup repair removed them on the reset port's
assertion bound of one core_clk period. The tree stage now marks each reset
port's net and its one buffer don't-touch, and ``load_slew6123`` stays to
the final database. The same change leaves the 850 MHz layout's reset
buffers where they were.

The 850 MHz layout after both fixes differs from this run's only from the
shift ECO on. Its router figures are the same (setup +135.1 ps, hold
+13.9 ps, 73,799 cells); the 1 GHz layout changes from the tree stage on
(setup +38.6 ps, hold +12.3 ps, 74,455 cells). Run 33 signs both off.
