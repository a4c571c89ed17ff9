=====================================
f07: sign-off of the fast grade
=====================================

1. Run
======

Run f07 is commit 6df8e5d built with ``make fast THREADS=2 CPUS=0-1`` in
``build/jtb_fast``. It repeats the layout of run f05 up to the recovery stage,
figure for figure, and its hold stage moves ``load_slew382297`` out of the end
FIFO region (run f06):

.. code-block:: text

   build/jtb_fast/logs/hold.log
   repair: 2 nets routed again
   hold: load_slew382297 moved out of a foreign region to (116.424, 47.520)

The sign-off command then ran on it alone:

.. code-block:: text

   taskset -c 0-3 signoff run signoff/jtb_fast.toml -j 2 -D build=build/jtb_fast --out build/signoff-fast

The hand-off views were written with ``make views-fast THREADS=1 CPUS=3`` and
the own checks ran with ``make checks-fast CPUS=3``, both while the sign-off
command ran.

2. Layout
=========

The table gives the flow's figures of the final layout beside those of A's
release layout (run r25).

=============================  ================  ================
Figure                         A, r25            Fast grade, f07
=============================  ================  ================
Clock period                   1176 ps           1052 ps
Worst setup slack (flow)       +15.7 ps          +7.2 ps
Worst hold slack (flow)        +11.7 ps          +8.9 ps
Cells                          101,232           102,989
Cell area                      12,627.7 um2      13,215.7 um2
Utilization                    48.7%             50.2%
Spare clusters, cells          79, 711           84, 756
=============================  ================  ================

3. Own checks
=============

``make checks-fast`` passed every check. Its first run failed the scan and
reset-state simulations, because the cell models held SLVT copies of the
buffers alone and the grade uses SLVT flops, clock gates and logic. The
models now cover the groups that ``CHECK_SLVT_GROUPS`` names (commit a147c39).
The targets report reads:

.. code-block:: text

   slvt share                 pass   6.4 % of 102989 cells (lvt 93.6 %, rvt 0.0 %)   at most 32 %
   hold buffer area           pass   4.58 % (9051 cells, 604.7 of 13215.7 um2)       under 10 %
   clock insertion clk        pass   338.5 ps (min 284.5, mean 310.6, 16030 pins)    at most 350 ps
   clock skew clk             pass   54.1 ps                                         at most 80 ps
   max transition             pass   100.0 ps (written_jtb_fast_func.sdc)            <= 100 ps
   check_targets: PASS (0 of 16 targets missed or unread)

The scan shift and reset-state benches passed on the final netlist
(``SCAN PASS``, ``XPROP PASS``), the spare check passed with 84 clusters of
52.66 um2 and a farthest cell 21.67 um from its cluster, and both view checks
passed. The read-back of the views through the FF model shows -34.66 ps of
hold at an ideal-clock top, where the views of A read -23.98 ps, so a top
must build its tree to them as for A.

The two clusters named for the east end stand on the nearest free rows, and
the spare check counts them under the east half's middle band. The macros,
their halos and pin channels leave no row inside the region that the check
calls the east end, north and south, so that region still holds none.

4. Sign-off
===========

The sign-off command passed every check that had finished by 19:25, after
5,760 s. Its lines as printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  placement    4 of 4 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  grid         7 of 7 items passed, 534 s
   PASS  bench        11 of 11 items passed, 983 s
   PASS  coverage     3 of 3 items passed, 986 s
   PASS  power        4 of 4 items passed, 1634 s
   PASS  ir           2 of 2 items passed, 2183 s
   PASS  electrical   13 of 13 items passed, 2532 s
   PASS  parasitics   3 of 3 items passed, 2539 s
   PASS  slack        36 of 36 items passed, 2542 s
   PASS  corners      11 of 11 items passed, 2542 s
   PASS  routing      5 of 5 items passed, 2594 s
   PASS  macros       15 of 15 items passed, 2678 s
   PASS  gatesim      14 of 14 items passed, 4133 s
   PASS  exceptions   3 of 3 items passed, 5411 s
   PASS  clocks       10 of 10 items passed, 5411 s
   PASS  constrained  19 of 19 items passed, 5411 s
   PASS  sdc          23 of 23 items passed, 5412 s
   PASS  rtl          6 of 6 items passed, 5577 s
   PASS  drc          3 of 3 items passed, 5760 s

The power workload runs the bench at 1.052 ns (``[power] workload`` of the
grade's configuration). The first whole run, on the layout of f05, had failed
the power check because the bench ran at A's 1.176 ns, and had failed the
placement check on the cell of run f06.

The remaining checks and the verdict came at 19:33:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6084 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jtb_fast: run once with --record, and commit it
   SIGNOFF FAIL jtb_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures give 142.4 mW of power (goal 145 mW), 13,216 um2 of cell area,
+14.9 ps of setup and +8.2 ps of hold, 8 indexes a cycle and a patch latency
of 7 cycles.

5. Record run
=============

The sign-off command was run once more on the same layout with ``--record``
(``signoff run signoff/jtb_fast.toml -j 3 --record``, 19:42 to 20:56), from
commit c8a4879, at which ``make fast`` rebuilt the layout of f07 byte for
byte (floorplan, placement and final DEFs compared). It wrote the grade's
figures to ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=13216 power_mw=142.4 period_ns=1.052 setup_slack_ns=0.014935 hold_slack_ns=0.008189

The figures equal those of the first whole run. Every other check printed
PASS, as in section 4. The input path table of the layout
(``runs/tables/input_paths_f07.txt``) gives ``m_tape_tready`` at +14.1 ps to
a tape bank read enable.

6. Not done
===========

This is not the clean release run of the grade, which ``make signoff`` makes
from a clean checkout. The flow's timing was not given any further SRAM
derate, because the derate of the constraints already matches sign-off's (run
record *r26: SRAM derate, hold pairing and the margins of A*). The clone or
hold multiplexer for the clock gates fed from ports is not built into the
grade: with the port cone beside its pin the gate enables met timing at every
stage after run f03 and at sign-off, and the hold multiplexer trial of run f08
ended over the area goal.
