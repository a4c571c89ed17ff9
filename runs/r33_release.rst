===========================================================
r33: release run with the grade's late clock sinks
===========================================================

1. Runs
=======

Commit dfca316 holds the RTL of run r32 (the record buffer counted by record,
run record *d02: record buffer counted by record*, and the four mends of run
record *d01: four RTL defects of release 1.4 and their mends*), the B ECO mend
of run r32b, and the grade's sizing of its late clock sinks (run record *f15:
the grade's late clock sinks*). It was laid out and signed off from a clean
checkout with an empty build folder, from 11:59:

::

  make signoff THREADS=3 CPUS=0-11 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

A first start at commit ed83c36, with the grade's bound at 335 ps, was stopped
after 34 minutes, during the layout of A, once trial f17 had shown the bound of
328 ps.

The recipe of ``make signoff`` starts the grade's sign-off only once B's has
ended. With A's and B's sign-offs taking 110 and about 90 minutes side by side,
the grade's would have ended after the session's time. At 13:45 the recipe's
shell was stopped, with the steppings of A and B running on, and the two
steppings that it had still to start were run by hand in the same checkout
with the recipe's own command lines (``/var/cache`` script, not committed):

::

  make stepping-fast THREADS=3 CPUS=12-14 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record   (from 14:01)
  make stepping-c    THREADS=3 CPUS=0-11  SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record   (once A had ended)

At 14:22 the affinity of the grade's sign-off processes was widened to CPUs 0
to 14, once A's had ended; the sign-off's job count stayed at three.

``runs/tables/signoff_r33.csv`` holds the figures that the sign-off command
wrote with ``--record`` for A and B, copied from the run's ``runs/signoff.csv``;
the grade's had not been written at this record's commit. The stage figures
are rows of ``runs/runs.csv``.

2. A
====

A's layout gives the figures of r32 at placement and in the final layout (the
grade's sizing step is not set in A): 107,439 placed cells, 13,224.7 um2, setup
+27.0 ps and hold +10.1 ps in the flow. Its sign-off:

::

  SIGNOFF OPEN jtb (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every check that judges the layout passed: setup +29.2 ps at SS, hold +10.1 ps
at FF, 127.2 mW, 1.19% IR drop. Its own target (clock insertion 338.9 ps, skew
60.5 ps), scan, reset-state and spare checks and the read-back of its netlist
and block views passed; ``stepping-a`` ended with exit status 0. The bench and
gate-level checks are open on the bursts run's two deepest parts, the coverage
and mutant checks also on the extra bench run ``record_rate``, the goals check
on the cell area.

3. B
====

The B ECO with the mend of commit dee59cc (run r32b) ran on r33's A and gave
r32b's B figure for figure: 1,472 cells added and 36 resized of 108,911 placed
cells (1.38%), 13,332.6 um2. Its sign-off:

::

  SIGNOFF OPEN jtb_b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, antenna, rebuilt, levels, record

Every check that judges the layout passed, the frozen check among them:
setup +30.2 ps at SS, hold +5.1 ps at FF with B's 10 ps of uncertainty,
127.3 mW, 1.19% IR drop. The same checks as A's are open. Its own target
(clock insertion 339.0 ps, skew 60.6 ps), scan, reset-state and spare checks
and the read-back of its views passed; ``stepping-b`` ended with exit status 0.

4. C
====

C was not built. The C ECO on r33's B ended as on r32b's (run record *c06:
C's spare loads on the record buffer layout*):

::

  Error: c_final.tcl, 131 eco: the C database misses the B limits: 4 pins over 100 ps transition

The C ECO ran twice on the same B with the same result, once in
``databases-bc`` and once as the prerequisite of ``stepping-c``, and its
final check reads the four pins of run c06a: ``spare_c1_1_1_nand2/A`` and
``spare_c1_1_0_aoi22/Y`` on ``eco_c_latency_reset_n`` at 119.3 ps, and
``spare_c0_0_1_buf/A`` and ``_089237_/Y`` on ``_031385_`` at 114.8 ps. With no
C database, C's sign-off and own checks could not run, and ``stepping-c``
ended with exit status 2 (``check_clock.tcl`` and ``check-views`` found no
C layout).

5. The fast grade
=================

The grade's layout gives the figures of trial f17 at the tree stage and in
the final layout. Its tree stage sized up 303 clock buffers and gates and
took out 13 padding buffers over its three rounds (1,172, 229 and 537 sinks
over the 328 ps bound in its own timer). The tree stage ended 5.0 ps short of
setup in its own view (TNS -6.2 ps) at 13,624.3 um2, and the routed layout
met setup by 15.7 ps and hold by 8.7 ps in the flow, with 108,643 placed cells
and 13,945.1 um2.

The grade's own checks (``make checks-fast``, run by hand at 14:34 beside its
sign-off in the same checkout) passed: all 16 targets, with a clock
insertion of 344.1 ps (earliest 281.7 ps) and 62.5 ps of skew at SS, 12.5% of
SLVT cells and 3.74% of hold cell area, and the scan, reset-state and spare
checks and the read-back of its netlist and block views.

The grade's sign-off was still running at this record's commit. Its
electrical check failed:

::

  FAIL  electrical   11 of 13 items passed, 2878 s
          fail slew/func/SS: 2 pins over; worst clkbuf_leaf_1__017551_/A 0.1028 ns (at most 0.1), clkbuf_leaf_2__017551_/A 0.1004 ns (at most 0.1)
          fail slew/shift/SS: 2 pins over; worst clkbuf_leaf_1__017551_/A 0.1028 ns (at most 0.1), clkbuf_leaf_2__017551_/A 0.1004 ns (at most 0.1)

The net ``__017551_`` is the output of the clock gate of column 3, depth 0 of
the record buffer, whose branch held the latest pins of trial f15. The tree
stage sized the leaves below it up, and their larger inputs load the net of
the BUFx16f above them, which has no larger size; the flow's repair leaves
clock nets alone. The own target check reads the transition limit from the
written constraints, not the slews of the layout, so it passed. The checks
that had ended by 15:23 passed (design, size, structure, equiv, placement,
crossings, grid, LVS, power, macros, IR drop, parasitics, slack, corners,
routing) but for coverage, bench, mutants and gate-level simulation, open on
the rows of ``signoff/pending``; the RTL, DRC, goals and constraint checks had
not ended. A mend, not
built, would size a cell up only while the slew at its input, and at the
inputs of the cells beside it, stays under the grade's limit with its margin.

6. CI
=====

``.ci/run`` under ``env -i HOME=/nonexistent THREADS=3 CPUS=12-14`` ran on a
clean clone of commit bd10234 from 11:25 to 12:36 and passed its 11 steps
(``11 passed, 0 failed``), the function checks ending OPEN on the rows of
``signoff/pending``. Its first start, on commit ed83c36, failed its first
step, because under an empty environment make had no PATH and could not
find the sign-off command; commit bd10234 exports PATH in ``.ci/run``. The
later commits change the grade's bound, documents, records and tables.

7. Not run
==========

``signoff run --release`` was not run, since no configuration passes.
