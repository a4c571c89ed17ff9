===============================================================
c04: sign-off of the contained C
===============================================================

1. Run
======

A, B and C were built in one empty build folder from commit 7d44cfc with
``make views databases-bc THREADS=4 CPUS=6-9`` (18:28 to 18:48), and then
``make stepping-c THREADS=4 CPUS=6-11 SIGNOFF_JOBS=3`` ran the sign-off
command on C with its own checks (18:49 to 20:03). The final DEF of A and that
of B equal those of the release run r25 byte for byte, and the C DEF equals
that of run c02b byte for byte, so C is the contained route of record *c02:
stepping C routed with the nets of B held* on the B of release 1.3.

2. Sign-off
===========

The sign-off command passed C, with the frozen check holding V4 to M9 to B:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 139 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    6 of 6 items passed, 260 s
   PASS  frozen       15 of 15 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 580 s
   PASS  coverage     3 of 3 items passed, 832 s
   PASS  bench        13 of 13 items passed, 904 s
   PASS  electrical   13 of 13 items passed, 1208 s
   PASS  parasitics   3 of 3 items passed, 1214 s
   PASS  slack        36 of 36 items passed, 1217 s
   PASS  corners      11 of 11 items passed, 1217 s
   PASS  power        4 of 4 items passed, 1282 s
   PASS  macros       15 of 15 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1867 s
   PASS  routing      5 of 5 items passed, 2439 s
   PASS  gatesim      18 of 18 items passed, 2846 s
   PASS  drc          3 of 3 items passed, 3948 s
   PASS  rtl          6 of 6 items passed, 3969 s
   PASS  exceptions   3 of 3 items passed, 4000 s
   PASS  constrained  19 of 19 items passed, 4000 s
   PASS  clocks       10 of 10 items passed, 4000 s
   PASS  sdc          23 of 23 items passed, 4002 s
   PASS  mutants      2 of 2 items passed, 4213 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jtb_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off figures equal those of C in run r25 but for the nets that C
routes: setup +21.33 ps at SS, hold +6.05 ps at FF, IR drop 1.24% (8.66 mV),
127.13 mW over the workload, 12,741.8 um2 of cells and 43 nets routed again.

3. Own checks
=============

``make stepping-c`` ran the target, scan and reset-state checks with B's
limits, the spare check with spares in use allowed, and the read-back of the
C views, and every one passed:

.. code-block:: text

   slvt share                 pass   1.1 % of 102787 cells (lvt 98.9 %, rvt 0.0 %)   at most 32 %
   hold buffer area           pass   3.38 % (6492 cells, 430.3 of 12741.8 um2)       under 10 %
   clock insertion clk        pass   328.7 ps (min 268.2, mean 297.3, 16030 pins)    at most 350 ps
   clock skew clk             pass   60.5 ps                                         at most 80 ps
   check_targets: PASS (0 of 16 targets missed or unread)
   SCAN PASS
   XPROP PASS
   check_spares: pass, 0 faults
   netlist views: PASS
   block views: PASS

4. Not checked
==============

The run was not made with ``--record``, so ``runs/signoff.csv`` keeps the C
row of run r25, and the record check compared C with it. This is not the
release run of release 1.4, which must start from a clean checkout.
