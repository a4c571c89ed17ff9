==============================================================
b08: the B ECO's stop on its hold target on whole ECO runs
==============================================================

1. Runs
=======

The B ECO stops when an endpoint of its final corner sessions lies more than
0.01 ps under its hold target (run record *b07: B hold target from two
databases and the ECO's own stop*). Until now that stop had been seen in its
unit test only. The runs below show it on whole ECO runs, on an A built from
the RTL in an empty build folder with ``make views THREADS=2 CPUS=2-3`` at
commit 37b5e11 (15 minutes). Every ECO ran at two threads on two CPUs.

=====  ========  ============================================================================
Run    Commit    What ran
=====  ========  ============================================================================
b08a   37b5e11   ``make eco THREADS=2 CPUS=2-3``, the ECO at its 7 ps target
b08b   37b5e11   the ECO with ``ECO_HOLD_TARGET=9`` in a folder of its own
b08c   37b5e11   the ECO with ``ECO_HOLD_TARGET=14`` in a folder of its own
b08d   a158473   ``make test-eco-stop``: the ECO at 7 ps, its final view held to 8 ps
                 (``ECO_CHECK_TARGET``)
=====  ========  ============================================================================

2. Targets that the repair reaches
==================================

Run b08a passed. Its round 1 split 1,538 nets, upsized 33 drivers and placed 3
delay cells, and the ECO ended with 1,588 changes (1.54% of 102,787 placed
cells), +16.55 ps of setup at SS in the ECO's view and +7.12 ps of hold at FF
in its corner sessions, the figures of B in release runs r25 and r27.

A raised target did not stop the ECO. The budget found setup slack for every
endpoint under 9 ps and under 14 ps (at 14 ps, 4,357 of the 4,382 were scan
inputs), and the rounds that followed mended the few endpoints that round 1
left short. The table gives both runs beside b08a.

===================================  ==========  ==========  ==========
Figure                               b08a, 7 ps  b08b, 9 ps  b08c, 14 ps
===================================  ==========  ==========  ==========
Endpoints under the target, round 1  3           128         4,382
Delay cells, round 1                 3           125         4,361
Endpoints under the target, round 2  0           3           70
Hold at FF, corner sessions          +7.12 ps    +9.01 ps    +13.99 ps
Setup at SS, corner sessions         +15.74 ps   +15.74 ps   +15.72 ps
Changes (added and resized)          1,588       1,710       6,004
Share of placed cells                1.54%       1.66%       5.60%
Result                               kept        kept        kept
===================================  ==========  ==========  ==========

In b08c, 13 endpoints ended at 13.99 ps, inside the 0.01 ps tolerance, and
took no cell in rounds 4 and 5. Its 6,004 changes are over the 3% limit, so
``make eco`` would have failed it on the change count, but the ECO itself
kept its database. The budget ends a round with ``endpoints without budget``
when an endpoint needs more delay than three cells give or than its setup
budget pays for (``eco/hold_budget.py``, read and not run at such a target),
so a target far above these stops on the budget before the final check is
reached. A raised ECO target therefore does not test the final check.

A trial that cut the repair to one round at 9 ps, with a round count set from
the environment in a working copy, stopped on one endpoint at 8.99 ps, at the
edge of the tolerance, and on 70 pins over 100 ps that the later rounds would
have split. It did not test the hold check alone, and the knob was not kept.

3. The stop on the final view
=============================

``ECO_CHECK_TARGET`` sets the target of the final corner sessions and of the
check on them, after the repair has run to its own target. ``make
test-eco-stop`` runs the ECO at 7 ps with the final view held to 8 ps, in
``build/eco-stop``. It passes only when the ECO fails, its log names the
endpoints under 8 ps, ``eco_failed.odb`` is kept and no ``6_final`` file is
written. Run b08d passed, and the ECO ended with:

.. code-block:: text

   eco: round 5, 0 hold endpoints under 7 ps, 0 delay cells
   eco: 629645 fillers taken out, 625321 put back
   eco: the B database misses the B limits: 26 endpoints under the 8 ps hold target in their
   own sessions, worst 7.12 ps at u_in.skid_data[64]$_DFF_P_/SI

The repair and its five rounds were those of b08a, and the worst endpoint
stood at the +7.12 ps of b08a. A first attempt of b08d was ended by the
machine's out-of-memory killer in its first round, while other runs held most
of the memory, and was run again.

The same test is the command of the release fault ``eco_stop_dropped`` of
``signoff/jtb_b.toml``, which takes the check out of the ECO, so that the ECO
at 8 ps keeps its database and the test fails with "kept its B database".
The quicker fault ``hold_target_zero`` lets the check count only endpoints
under 0 ps, and ``make test-eco`` then fails three cases of
``tests/eco/test_hold_target.py``.

4. Guards against a mode that times nothing
============================================

``eco/hold_scan.tcl`` stops on a scene whose worst setup or hold slack is not
a finite number, and ``scripts/hold_endpoints.tcl`` stops on a corner with no
timed hold endpoint. Neither had been seen to stop. ``make test-hold-scan``
runs the ECO's FF session on a B or C database and passes when both modes are
timed, and ``make test-hold-endpoints`` runs the hold correlation session at FF
in functional mode and passes when every line gives an endpoint and its slack.
Each was run with the targets of commit 09c87c5, on the A and B of b08a, and on
a copy of the project with one planted fault:

=======================  ==========================================  ==============================================
Fault                    Change                                      Result
=======================  ==========================================  ==============================================
(none), B                                                            2 scenes at FF, hold +7.12 ps in both modes
``shift_mode_untimed``   the B shift constraints no longer source    stopped: ``hold_scan: scene shift_FF of mode
                         the shift mode's clocks and delays          shift has no timed path``
(none), A                                                            34,848 hold endpoints at FF
``func_clocks_virtual``  A's functional clocks lose their source     stopped: ``hold_endpoints: no hold endpoint
                         ports                                       timed at FF``
=======================  ==========================================  ==============================================

5. C route session without its layer command
============================================

``eco/c_route.tcl`` skipped the per-net layers of the changed nets when the
hook gave no such command, and routed them without their M4 limit. It now
stops before routing. B was built again at commit a158473, after the ECO
script had changed, with the 1,588 changes and the slacks of b08a. On the C
edits of that B, the route session of commit 1e5b50b without the hook stopped
with ``c_route: ECO_C_HOOKS_TCL gives no keep_net_layers, so the changed nets
cannot be held to M2-M4`` and wrote no routed DEF, and with the hook it routed
the 43 changed nets. ``make eco-c-gds`` by hand on the same B ran the change
table (20 spares used, 43 nets changed, no cell changed) before the GDS
merge. The session does not run in OpenROAD itself, which stopped at line 44
of the script, since it has no ``odb::dbWireShapeItr``.

6. Planted faults in sign-off
=============================

The sign-off configurations now list the faults below. The sign-off
command's faults check (``signoff run CONFIG --only faults -j 2``) planted each
in a copy of the project and its build, and ran its command on a clean copy
and on the faulted one:

==============  ========================  ======================================  ========
Configuration   Fault                     Command, and what it printed            Result
==============  ========================  ======================================  ========
jtb             ``func_clocks_virtual``   ``make test-hold-endpoints``,           caught
                                          no hold endpoint timed at FF
jtb_b           ``hold_target_zero``      ``make test-eco``,                      caught
                                          FAIL: test_register_under_target_fails
jtb_b           ``shift_mode_untimed``    ``make test-hold-scan``,                caught
                                          scene shift_FF ... no timed path
jtb_b           ``eco_stop_dropped``      ``make test-eco-stop`` (release only)   by hand
jtb_c           ``shift_mode_untimed``    ``make test-hold-scan`` on the C        caught
                                          database
jtb_fast        ``fast_func_clocks_``     ``make test-hold-endpoints-fast``,      caught
                ``virtual``               no hold endpoint timed at FF
==============  ========================  ======================================  ========

The faults check ran A's entry in 15 s, B's two in 30 s and C's in 23 s, on
A, the B rebuilt at commit a158473 and the C built from it. A
release fault is planted only by a run with ``--release``, which the sign-off
command takes for whole runs alone (``a release runs every check: drop
--only``), so ``eco_stop_dropped`` was planted by hand instead, in a copy of
the project at commit 661338b with ``patch -p1``. Its clean side is run b08d.
On the faulted copy the ECO repaired hold as in b08a and kept its database
with 26 endpoints more than 0.01 ps under 8 ps and +7.12 ps of hold at FF,
and the test failed with ``test-eco-stop: the ECO held to 8 ps kept its B
database``. The first
attempt of this run was also ended by the out-of-memory killer, in round 3.
The grade's entry ran on a grade built with ``make fast THREADS=2 CPUS=2-3``
at commit 661338b, whose session listed 34,848 hold endpoints at FF, in 11 s.

7. Not checked
==============

The ECO databases of b08b and b08c had no sign-off run and no GDS, and the
stop was seen at one held target (8 ps) on one A. ``ECO_CHECK_TARGET`` exists
for the test alone and leaves the repair as it is. No run found a target at
which the final check, and not the budget, stops an ECO that repairs to that
target. The ECO writes no stage figures for ``scripts/run_record.py``, so
``runs/runs.csv`` has no row for these runs.
