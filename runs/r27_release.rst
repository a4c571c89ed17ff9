=====================================
r27: release run of release 1.4
=====================================

1. Run
======

Run r27 is ``make signoff THREADS=3 CPUS=3-14 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ede3379 with an empty
build folder, in one make run started at 21:31. It built A from the RTL to its
views; the databases of B and C with their GDS, proofs and views, and the
patched sources, expected values and reference netlist of C; and the fast
grade from the RTL to its views at two threads (``FAST_THREADS``). It ran the
sign-off command and the project's own checks on A beside the databases of B
and C, on B beside the grade's layout, on C once A's had ended, and on the
grade once B's had ended. The checkout stood beside the locked limits, so the
sign-off command's ``lock`` check ran and passed on all four.

The run started at 21:31 and ended at 00:14, 2 h 43 min, and every part's status
file under ``build/status`` read 0. The A GDS stood at 21:40, the B GDS at
21:46, the reference netlist of C at 21:48, the C GDS at 21:52 and the grade's
GDS at 22:06. A's sign-off and own checks ended at 22:52, B's at 23:04, C's
at 00:05 and the grade's at 00:14.

Commit ede3379 holds the work of release 1.4: the C ECO routed with the nets
of B held (run records *c02: stepping C routed with the nets of B held* and
*c04: sign-off of the contained C*), the C bench of run record *c03: planted
faults of stepping C against the C bench*, the B hold target of run record
*b07: B hold target from two databases and the ECO's own stop*, and the fast grade of run records
f00 to f08. ``signoff/pending`` holds no row.

2. Layouts
==========

None of the work of release 1.4 changes A's repair: the slew margin stays at
10% and the hold margin at 6 ps (run records *r26: SRAM derate, hold pairing
and the margins of A* and *r26: transitions of A against sign-off*). So A
and B are not new layouts. The final DEF, netlist and SPEF of each of the four
layouts were compared with ``cmp`` against earlier builds:

============  ==============================================  ==========
Layout        Compared with                                   Result
============  ==============================================  ==========
A             release run r25, commit 30a5b86                 equal
B             release run r25, commit 30a5b86                 equal
C             run c04, commit 7d44cfc                         equal
Fast grade    run f07, as rebuilt at commit c8a4879           equal
============  ==============================================  ==========

C's change table (``build/eco_c/reports/c_changes.rst``) equals that of run
c04 line for line: 20 spares used, 43 nets changed, all on the ECO's list,
wires and vias changed on the masks V1, M2, V2, M3, V3 and M4 (M1 only in the
enclosures of the added and removed V1 vias), and no cell changed. The GDS files differ from
earlier builds only in their header dates. The sign-off runs rewrote
``runs/signoff.csv`` with ``--record``. The rows of A, B and the grade came out
equal to the committed file. Two rows of C changed, power from 127.129 to
127.13 mW and wire length from 902,459 to 902,462 um, because the committed C
rows were those of run r25, whose C was routed by the ECO's own detailed
route, and run c04, the first sign-off of the contained C, was run without
``--record``. ``runs/runs.csv`` gains the rows r27 (A, B and C) and r27f (the
grade).

3. Verdicts
===========

The last lines of the four sign-off runs read as follows.

.. code-block:: text

   A     PASS  goals        5 of 5 items passed, 0 s
         SIGNOFF PASS jtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B     PASS  frozen       6 of 6 items passed, 462 s
         PASS  goals        6 of 6 items passed, 0 s
         SIGNOFF PASS jtb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   C     PASS  frozen       15 of 15 items passed, 428 s
         PASS  goals        5 of 5 items passed, 0 s
         SIGNOFF PASS jtb_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Fast  PASS  goals        6 of 6 items passed, 0 s
         SIGNOFF PASS jtb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A, B, C and the fast grade are signed off. With ``--record`` the sign-off
command writes its figures to ``runs/signoff.csv`` and does not compare them,
so the ``record`` check reads not applicable in each. C's frozen check held 15
of 15 items to B (ports, pins, outline, clock tree, base layers, and each layer
from V4 to M9), its equivalence check passed against the netlist of the patched
RTL, and its bench check passed all nine runs of the patched bench,
``marks`` and ``mark_resets`` among them, each with ``BENCH PASS``. The
grade's bench check passed the seven runs of the locked bench on its netlists.

4. Figures
==========

The table gives the main figures of the sign-off reports and of the own
checks. Power is an estimate at TT over the workload, with typical-only SRAM
views.

============================  ==================  ==================  ==================  ==================
Figure                        A                   B                   C                   Fast grade
============================  ==================  ==================  ==================  ==================
Clock period                  1.176 ns            1.176 ns            1.176 ns            1.052 ns
Setup slack, SS               +24.0 ps            +21.3 ps            +21.3 ps            +14.9 ps
Hold slack, FF                +10.9 ps (5 ps)     +6.05 ps (10 ps)    +6.05 ps (10 ps)    +8.19 ps (10 ps)
Power                         127.1 mW            127.1 mW            127.1 mW            142.4 mW
IR drop, VSS                  1.22% (8.51 mV)     1.24% (8.66 mV)     1.24% (8.66 mV)     1.42% (9.91 mV)
Standard-cell area            12,627.7 um2        12,741.8 um2        12,741.8 um2        13,215.7 um2
Placed cells                  101,232             102,787             102,787             102,989
Clock insertion, SS, own      328.7 ps            328.7 ps            328.7 ps            338.5 ps
Clock skew, SS, own           60.5 ps             60.5 ps             60.5 ps             54.1 ps
Hold buffer area, own         3.41%               3.38%               3.38%               4.58%
SLVT share, own               1.1%                1.1%                1.1%                6.4%
Instance changes                                  1.54% (1,588)       0 cells
============================  ==================  ==================  ==================  ==================

Every figure of the table equals that of the run that first built the layout
(r25 for A and B, c04 for C, f07 for the grade).

5. Own checks
=============

``make signoff`` ran the own checks of each part after its sign-off run, each
with the limits of its constraints (5 ps and 140 ps on A, 10 ps and 100 ps on
B, C and the grade), and every one passed:

.. code-block:: text

   A     check_targets: PASS (0 of 16 targets missed or unread)
         SCAN PASS
         XPROP PASS
         check_spares: pass, 0 faults (79 clusters, 49.53 um2, farthest cell 22.64 um)
         netlist views: PASS
         top through the FF view, ideal clocks: setup 198.53 ps, hold -23.98 ps
         block views: PASS
   B     check_targets: PASS (0 of 16 targets missed or unread)
         SCAN PASS
         XPROP PASS
         check_spares: pass, 0 faults
         netlist views: PASS
         top through the FF view, ideal clocks: setup 197.16 ps, hold -28.98 ps
         block views: PASS
   C     check_targets: PASS (0 of 16 targets missed or unread)
         SCAN PASS
         XPROP PASS
         check_spares: pass, 0 faults (spares in use allowed)
         netlist views: PASS
         top through the FF view, ideal clocks: setup 197.17 ps, hold -28.98 ps
         block views: PASS
   Fast  check_targets: PASS (0 of 16 targets missed or unread)
         SCAN PASS
         XPROP PASS
         check_spares: pass, 0 faults (84 clusters, 52.66 um2, farthest cell 21.67 um)
         netlist views: PASS
         top through the FF view, ideal clocks: setup 100.10 ps, hold -34.66 ps
         block views: PASS

The negative hold at a top with ideal clocks is the block's insertion delay,
which a top's tree must allow for (*Honesty-JTB Integration Notes*, section
2).

6. ECOs
=======

The B ECO repeated that of run r25 report for report: 1,555 cells added, 33
resized and none moved (1.54% of 102,787 placed cells), +16.55 ps of setup at
SS and +7.12 ps of hold at FF in its own view against its 7 ps target, and no
pin over 100 ps. The C ECO repeated run c04: 20 spares by load, none
released, 43 nets routed on M4 and below with every other net of B held and
spliced into B's DEF, +16.54 ps of setup and +7.12 ps of hold in its own view.
Both netlists were proved equivalent (B against A register by register, C
against the netlist of the patched RTL, which was proved equal to the patched
RTL).

7. Release runs
===============

``signoff run --release`` was run once on each of the four configurations,
from the same checkout and on the databases of this run, with ``--out``
folders of their own and three jobs each, two at a time: A (cores 0 to 6) and
B (cores 7 to 14) from 00:16 to 01:24, then C and the grade from 01:24 to
02:29 (C) and 02:37 (grade).

A first release run of A had been started at 23:05 beside the C and grade
sign-off runs of the make run, with two jobs on cores 0 to 2 and the highest
score for the kernel's out-of-memory killer, so that the make run would be
spared. At 23:12 the kernel stopped it for lack of memory, and it gave no
verdict (exit status 137). It was run again as above.

.. code-block:: text

   A     SIGNOFF PASS jtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   B     SIGNOFF PASS jtb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   C     SIGNOFF PASS jtb_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Fast  SIGNOFF PASS jtb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the mutant check counts the design's own bench alone,
so control mutants 91 (bit 21 of ``stall_count`` stuck at 0) and 106
(``t_read`` stuck at 1 in a buffer's issue term) survive there beside mutant
27 (``cfg_load``), as in releases 1.2 and 1.3 (run record *m01: surviving
mutants of the sign-off draw*). The ``record`` check compared the figures with
``runs/signoff.csv`` as the make run had written it, the file committed with
this record, and passed on A (18
items), B (19), C (18) and the grade (18). C's frozen check held 15 of 15
items to B. All four release runs passed.

8. Not run
==========

The clock insertion at TT and FF was not measured, as the own check runs at
SS. The hold correlation of A, the hold gap of B (``make eco-hold-gap``) and
``make c-faults`` were not run in this run; they were run in runs r26, b07 and
c03. No
top was built with the views of any stepping or of the grade; each set was
read back at a top by ``make check-views``.
