============================================================
b07: B hold target from two databases and the ECO's own stop
============================================================

1. Runs
=======

B's 7 ps hold target rested on one B database of one A (run b06a). Run b07
derives it from B databases of two A layouts, and makes the ECO stop when its
own final view leaves an endpoint under the target. All runs were pinned to
four CPUs. The table lists them.

=====  ========  ============================================================================
Run    Commit    What ran
=====  ========  ============================================================================
b07a   0bdf965   ``make eco eco-gds`` on the A of run r26b, then ``make eco-hold-gap`` against
                 the B sign-off of release run r25
b07b   a5a49fc   ``make eco eco-gds`` on the A of run r26d, built with the 5% slew margin
                 (``A_BUILD=build/jtb_s5 ECO_BUILD=build/eco_s5``)
b07c   0bdf965   ``make eco eco-gds`` on an A built with ``hold_margin`` and
                 ``routed_hold_margin`` at 5 ps, the margins of release 1.2, from an
                 exported tree (``A_BUILD=build/jtb5 ECO_BUILD=build/eco5``)
b07d   a5a49fc   the database that b07b kept as ``eco_failed.odb``, written out as DEF, netlist
                 and GDS, ``signoff run signoff/jtb_b.toml --only slack,electrical -j 2``, and
                 the FF session of ``make eco-hold-gap`` paired by ``eco/hold_gap.py``
b07e   727a2c8   the FF session of ``eco/hold_scan.tcl`` on the B database of release run r25,
                 on its own parasitics and on the sign-off parasitics of r25
b07f   0bdf965   ``make test-eco`` with ``tests/eco/test_hold_target.py``
=====  ========  ============================================================================

The B database of b07a is byte-equal to the B of release run r25 (DEF and
netlist), since its A equals r25's, so the B sign-off of r25 stands for it and
was not run again.

2. Cause of the gap
===================

The ECO's FF session reads hold from the router's extraction, as the flow
does, and that extraction gives a net about 11% more capacitance than the
sign-off extraction (run record *r26: SRAM derate, hold pairing and the
margins of A*). In run b07e the same session on the sign-off parasitics of the
r25 B came within +0.34 ps of sign-off at every endpoint under 30 ps, against
+6.82 ps on its own parasitics. The target therefore covers an extraction gap,
which is largest on the long nets into the SRAM write pins.

3. B databases
==============

Neither alternative A gave a B database that passed the ECO's own limits. The
table gives the three ECO runs.

=================================  ==============  ================  ==================
Figure                             b07a, r26b A    b07b, r26d A      b07c, 5 ps hold A
=================================  ==============  ================  ==================
A setup at SS, B constraints       +15.68 ps       +11.83 ps         +12.56 ps
Nets split in round 1              1,538           1,611             1,541
Delay cells in round 1             3               17                16
Setup at SS, ECO's own view        +16.55 ps       -0.72 ps          +12.08 ps
Hold at FF, ECO's own view         +7.12 ps        +7.05 ps          +7.00 ps
Pins over 100 ps                   0               0                 2
Result                             passed          stopped           stopped
=================================  ==============  ================  ==================

Run b07b stopped on ``setup -0.72 ps at SS`` at ``u_tape.write_data[493]$_DFF_P_/D``,
after the transition splits took 12.5 ps of setup from the A of r26d. Run b07c
stopped on ``2 pins over 100 ps transition`` (100.75 and 100.33 ps on one net),
which the ECO split again in each of its five rounds without reaching the
limit. Both stops come from the ECO's transition repair, not from hold: the
hold repair of both ended at the target in rounds 2 to 5.

The database of b07b is the B that the branch's A now gives, and its hold
repair was complete, so it serves as the second database for the hold gap,
with its setup miss written down. Its sign-off run gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 835 s
           fail slew/func/SS: 2 pins over; worst hold324655/A 0.1007 ns (at most 0.1), load_slew291043/Y 0.1005 ns (at most 0.1)
   PASS  slack        36 of 36 items passed, 836 s
   figures: period_ns=1.176 setup_slack_ns=0.014527 hold_slack_ns=0.006572

Sign-off read setup at +14.53 ps where the ECO read -0.72 ps, so the ECO's
setup view, on the same extraction, is about 15 ps pessimistic on this path.
It failed the B transition limit at two pins that the ECO read under 100 ps.
``hold324655/A`` is the pin that the flow read 10.17 ps low on the A of r26d
(run record *r26: transitions of A against sign-off*), more than the 5 ps
between B's 95 ps target and its limit.

4. Hold target
==============

The pairing of both databases by ``eco/hold_gap.py`` gave the figures below.
Those of b07a are against the B sign-off of release run r25.

====================================  ==============================================  ==============================================
Figure                                b07a                                            b07d
====================================  ==============================================  ==============================================
Endpoints under 30 ps of ECO slack    35,923                                          36,445
Mean gap under 30 ps                  +0.43 ps                                        +0.46 ps
Largest gap under 30 ps               +6.82 ps                                        +5.21 ps
Endpoint of the largest               ``u_bracket.g_bank[4].u_bank.u_ram/wd_in[15]``  ``u_bracket.g_bank[7].u_bank.u_ram/wd_in[20]``
Largest gap under 12 ps of ECO slack  +1.99 ps                                        +1.79 ps
Largest gap under 20 ps of ECO slack  +3.82 ps                                        +4.26 ps
Worst hold, ECO and sign-off          7.12 and 6.05 ps                                7.05 and 6.57 ps
====================================  ==============================================  ==============================================

The rule of ``eco/hold_gap.py``, the largest gap under 30 ps of ECO slack
rounded up to 0.5 ps, gives 7.0 ps on b07a and 5.5 ps on b07d. The target is
the larger, so it stays at 7 ps, now with this derivation in
``eco/targets.tcl``. It leaves 0.18 ps over the largest gap of either database.
The largest gaps stand at SRAM write pins 17 to 27 ps above the target, while
at the endpoints under 12 ps of ECO slack, where the repair leaves its
endpoints, the gap was at most 1.99 ps, so an endpoint at the target keeps
about 5 ps at sign-off. Both databases read at least 6.05 ps at sign-off.

5. The ECO's stop on its target
===============================

The ECO stopped only on hold under 0 ps. It now also stops when an endpoint of
its final corner sessions lies more than 0.01 ps under the hold target, the
tolerance of the hold budget, and names the count and the worst endpoint.
Ports stay under the 0 ps check alone, since the repair leaves them to their
outside driver or load. ``tests/eco/test_hold_target.py`` feeds the check a
register at 6.50 ps against the 7 ps target, and a target raised to 9 ps over
an endpoint at 7.12 ps, the worst of b07a:

.. code-block:: text

   test_raised_target_fails ... ok
   test_register_under_target_fails ... ok
   Ran 18 tests in 0.611s
   OK

The check returned "2 endpoints under the 7 ps hold target in their own
sessions, worst 6.50 ps at u_a/D" for the first case, and nothing for an
endpoint at 6.995 ps or for a port at 2.00 ps. In run b07c one endpoint,
``u_tape.u_drain.or_data[63]$_DFF_P_/SI``, ended at 7.00 ps in the list of
endpoints under the target, within the tolerance, and did not stop the ECO.
Runs b07a to b07c ran with the check in place, and none stopped on it.

6. Not checked
==============

No ECO run was made with a target above what the ECO reaches, so the stop was
seen in the test only. The database of b07d missed setup in the ECO's own view
and the B transition limit at sign-off, and only slack and electrical were
signed off on it. The A of b07c and its stopped B had no sign-off run. The
transition repair that stopped b07b and b07c, the ECO's pessimistic setup view
and B's 95 ps transition target were not changed. The ECO writes no stage
figures for ``scripts/run_record.py``, so ``runs/runs.csv`` has no B row for
this run.
