==============================================================
r28: steppings B and C under their own limits file
==============================================================

1. Run
======

The specification gained a limits file for steppings B and C: A's limits with
10 ps of hold uncertainty on every clock and a 100 ps transition limit. The B
and C configurations now include it in place of A's file (commit 37b5e11), so
the sign-off command itself holds both steppings to B's limits. Run r28 signed
off the databases of release 1.4 under it.

From an empty build folder at commit 37b5e11, ``make views THREADS=3
CPUS=4-10`` and ``make databases-bc THREADS=3 CPUS=4-10`` built A, B and C
(04:11 to 04:27), and ``make stepping-b`` and ``make stepping-c`` with
``SIGNOFF_JOBS=3`` ran beside each other (04:28 to 06:14). A's final DEF
(sha256 ``652e2b97...``) came out the same in two builds of the run. Sign-off
read the same figures as release run r27 on B and C, within its record check
(19 of 19 figures), so the layouts are those of release 1.4.

2. Results
==========

Both steppings passed with every check that applies:

.. code-block:: text

   SIGNOFF PASS jtb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jtb_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table gives the main figures, which are those of run r27.

===========================  ==================  ==================
Figure                       B                   C
===========================  ==================  ==================
Setup slack at SS            +21.3 ps            +21.3 ps
Hold slack at FF, 10 ps      +6.05 ps            +6.05 ps
Transitions over 100 ps      0                   0
Standard-cell area           12,742 um2          12,742 um2
Instance changes             1.54%
Frozen check                 6 of 6              15 of 15
===========================  ==================  ==================

The own checks of both passed (targets 16 of 16, scan shift, X propagation,
spares and the read-back of the views). No check failed under the new limits
file, because the B constraints and the ECO's targets already held B and C to
10 ps of hold uncertainty and 100 ps, so no closure work followed from it.

3. Not run
==========

A and the fast grade were built but not signed off again in this run; their
configurations and limits did not change.
