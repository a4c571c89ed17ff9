=====================================================
b04: stepping B hold timed one corner at a time
=====================================================

1. Runs
=======

Run b04 is the ECO of commit 4a291f2 (``make eco eco-gds THREADS=3``) on the
A database that the flow of that commit built from the RTL. That A database
has the same cell area and placed cells as the A layout of run r13
(13,762.5 um2, 92,349 cells, by ``scripts/area_classes.py``). The B database
was then checked with ``signoff run signoff/jtb_b.toml --only slack,frozen -j
3``, with the pending list of commit a11022a.

2. Cause
========

Release 1.1 B (run r13) failed ``slack`` by 0.13 ps at one hold endpoint of
the shift mode at FF, from the input ``m_patch_tready`` to
``u_tape.u_record.stat_record``. The port's input delay refers to the clock
arrival at a register pin (``at_mean_arrival`` in the constraints). The ECO
loaded SS and FF in one session, and there that reference latency takes the
slow corner's value at FF too. The input then arrives later at FF than
sign-off, which times one corner at a time, finds it, and the ECO read the
path above its 8 ps target and gave it no cell.

3. Change
=========

The ECO writes its database at the start and after each round, and times each
corner again in a session of its own (``eco/hold_scan.tcl``, both modes at one
corner). The hold endpoints under the target, with their slack, and the final
check of the B limits come from these sessions. The chains that lead back from
an endpoint, and the setup slack of their pins that the budget shares out,
still come from the two-corner session. The modes and scenes stand in
``eco/scenes.tcl``, which both sessions read. Each corner session took about
8 s.

4. Figures
==========

The A database under the B constraints and the A parasitics, before repair:

==============  ======================  ======================
Scene           Both corners, one       One corner a session
                session (ps)            (ps)
==============  ======================  ======================
setup, func SS  +31.36                  +39.47
hold, func SS   +19.90                  +19.90
hold, func FF   +3.82                   -1.96
hold, shift FF  +3.82                   -2.35
==============  ======================  ======================

The two-corner session hid the port path (-2.35 ps in the shift mode, -1.96
ps in the functional mode, both from ``m_patch_tready``) and read setup at SS
8.1 ps low. The corner sessions found 128 hold endpoints under 8 ps; the ECO
of run r13, with one session, had found 121.

==================================  ==================  ==================
ECO                                 Run r13             Run b04
==================================  ==================  ==================
Transition buffers                  1,442               1,443
Hold cells                          121                 131
Instance changes, of placed cells   1,563 (1.66%)       1,574 (1.68%)
Hold at FF, ECO's own timing        +8.0 ps             +8.02 ps
==================================  ==================  ==================

In round 1 the endpoint ``u_tape.u_record.stat_record`` took a BUFx2 and read
+7.17 ps, and in round 2 an HB1 cell. Round 2 also resized five drivers, all
of them buffers that the ECO had added itself. No cell of A was moved or
resized.

The sign-off run on the b04 B database:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 217 s
   FAIL  slack        36 of 37 items passed, 605 s
         fail pending/*: nothing fails under the pending row jtb_b:slack: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.040611 hold_slack_ns=0.007219

Every timing item passed: setup +40.6 ps at SS, hold +7.2 ps at FF (a scan
path in ``u_tape.u_drain``). The one failure is the pending row of the old
miss, which was then removed.

5. Checks of the change
=======================

The part of the ECO that reads the corner sessions' output was taken from the
script into ``tclsh``, with the database write left out and the session
command replaced by a shell script that writes the given output:

=====================================  =========================================================
Session output                         Result
=====================================  =========================================================
Both corners whole                     4 scenes, endpoint a/D at -2.348 ps
A hold line with ``n/a`` as slack      stops: cannot read 'hold shift shift_FF a/D n/a'
The FF shift scene missing             stops: gives 1 scenes, not the 2 modes of FF
No output for SS                       stops: gives 0 scenes, not the 2 modes of SS
Session exits with status 1            stops: the SS timing session failed
``ECO_SESSION`` unset                  stops: names no command for the corner sessions
=====================================  =========================================================

Not shown: the guard in ``eco/hold_scan.tcl`` against a scene with no timed
path was not seen to fail, because no input was found that leaves a scene
untimed without first stopping the session elsewhere.
