Run 11: the whole sign-off on the frozen RTL
============================================

The whole sign-off ran once more on the layout of run 10 (RTL b8c48cd, flow
d6d1555) with the testbench and cases of commit c055a3e and the corrected
crossing entries, into ``build/signoff/final`` in 30 minutes at 8 threads::

    SIGNOFF OPEN avtp_vdec (not signed off): 29 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels

Every check passed but the mutant score, including crossings (12 of 12),
equiv and rtl with the scan entry, gatesim (20 of 20 runs on the synthesized
and final netlists), power and IR drop on the workload, DRC and LVS, and
record against ``runs/signoff.csv``.

Mutants
-------

The new ``sh2`` openings and the workload's stream 2 frame numbers caught two
more survivors of run 09, the history front and the stored frame number::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The CI trial on the same commit, in a fresh clone, gave the same 24 of 30 and
passed as a whole in 15 minutes. Six survivors remain, with what was tried for
each in run 09's record. A search over 20,000 generated lines with a soft
step from flat to noise found none that shows the fullness clamp mutant. The
score stays in ``signoff/pending``.
