==============================================================
b05: B hold chains, budget and target from one-corner timing
==============================================================

1. Runs
=======

All runs took the A database of the release run r14 (``/var/cache/jtb-clean5-build/jtb``)
on three threads. The table lists them.

=====  ========  ===========================================================================
Run    Commit    What ran
=====  ========  ===========================================================================
b05a   2b86611   ``signoff run signoff/jtb_b.toml --only slack -j 3`` on the B database of
                 run r14, and the FF corner session on the same database with every endpoint,
                 started by hand as ``run_hold_scan`` of the make include now starts it,
                 paired by ``eco/hold_gap.py`` of commit 487412d
b05b   2b86611   ``make eco`` with the chains and setup slack from the corner sessions
b05c   487412d   ``make eco eco-gds`` with all three changes, then ``signoff run
                 signoff/jtb_b.toml --only slack,frozen,electrical -j 3``
b05d   487412d   ``make eco-hold-gap`` on the B database of run b05c and its sign-off
=====  ========  ===========================================================================

Run b05b took 7 min 31 s beside the sign-off run of b05a on the same three
CPUs, and run b05c 5 min 12 s with the GDS merge.

2. Cause
========

The ECO of run b04 took its hold endpoints from one session per corner, but it
still followed the chains back from each endpoint by ``slack_min`` and timed
the setup slack of their pins in the session that holds SS and FF together.
There the port delays take the slow reference latency at FF too, so the chain
of ``u_tape.u_record.stat_record`` stopped at its own pin.

The budget related two pins only through the edges of the chains. A chain
stops at a gate with two short inputs, so a pin behind such a gate and a pin
of another chain could lie on one setup path with no edge between them, and
each was given the whole slack of that path.

The hold target of 8 ps covered a gap of 4.4 ps between the worst slacks of
the ECO and sign-off in run b01. Runs b03 and b04 saw 0.3 to 0.9 ps between the
worst slacks, and no run had compared the two endpoint by endpoint on a B
database.

3. Change
=========

After the transition repair of each round the ECO writes its database and
starts two sessions of ``eco/hold_scan.tcl``: the FF session follows the chains
of the endpoints under the target, and the SS session times every chain pin
for setup in both modes, each mode from its own B constraints. The SS session
also lists, for each chain pin, the chain pins in its fan-out cone, traced
through constant and disabled arcs so that both modes count.
``eco/hold_budget.py`` relates two pins whenever one lies in the cone of the
other, and it stops on a chain pin with no cone or on a chain edge that no cone
holds. Each session took 9 to 12 s in run b05c.

``make eco-hold-gap`` times every hold endpoint of a B database in the FF
session and pairs it with the sign-off slack check of the same database in
both modes. ``eco/hold_gap.py`` stops on any endpoint that one side lacks. The
hold target is the largest gap under 30 ps of ECO slack, rounded up to 0.5 ps,
which gave 5 ps (plan section 10.2).

4. Figures
==========

4.1 Hold of the ECO against sign-off
------------------------------------

Run b05a paired all 35,178 hold endpoints of each mode, 32,977 register pins,
1,324 SRAM pins and 877 output ports. The sign-off slack check passed with the
same slacks as the release run r14:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 840 s
   figures: period_ns=1.176 setup_slack_ns=0.040611 hold_slack_ns=0.007219

.. code-block:: text

   gap: ECO minus sign-off, most under 30 ps; ECO and sign-off: worst slack
   ECO minus sign-off under 30 ps, 37822 endpoints: mean +0.38, median +0.38, 99.9% +3.56, most +4.59 ps
   largest at u_bracket.g_bank[4].u_bank.u_ram/wd_in[8] (shift, macro): ECO 26.54, sign-off 21.95 ps
   hold target 5.0 ps

Taken in steps of 2 ps of ECO slack, the largest gap was 1.57 ps from 8 to
10 ps, 2.79 ps from 10 to 12 ps and between 2.8 and 4.6 ps from 12 to 30 ps,
most of them at SRAM write-data pins.

4.2 Chains from the corner sessions
-----------------------------------

In run b05b the FF session followed the chain of ``stat_record`` three gates
back, to the input buffer of ``m_patch_tready``, and the round-1 chains held
183 pins with 58 edges, against 176 pins and 48 edges in run b04. The setup
slack of the 159 pins that both runs timed moved by -6.1 to +8.1 ps in the SS
session. Three endpoints took their cell on a gate input behind the flop
(``_067159_/A3``, ``_067160_/A2``, ``_090710_/A``), and the total stayed at
1,574 changes.

``stat_record`` was not mended in round 1. The budget still put its cell on
the flop pin, the nearest pin of the chain, and chose a BUFx2, whose hold delay
in the ECO's table (14.28 ps, the least over 50 placed BUFx2 cells) covered
the 10.35 ps needed. The endpoint gained only 9.5 ps and read +7.18 ps in the
shift mode after round 1, as in run b04. Round 2 added an HB1 cell. The miss
comes from the delay table, not from the chains.

4.3 Budget of parted chains
---------------------------

``tests/eco/test_hold_budget.py`` (``make test-eco``) holds the case of two
chains that part at a gate with two short inputs: the chain of ``F1/D`` reaches
``G/A``, and ``G/Y`` drives ``H/A`` and through ``H`` the pin ``F2/D``, on a
setup path of 25 ps, at a margin of 5 ps. On the budget script of commit
2b86611, with the chain edges alone, the test failed:

.. code-block:: text

   FAIL: test_chain_edges_alone (path='G to H to F2')
   AssertionError: 40.0 not less than or equal to 20.0 : budgets {'F1/D': 0.0, 'F2/D': 20.0, 'G/A': 20.0}

That script placed a BUFx2 of 15 ps setup delay on both ``G/A`` and ``F2/D``,
30 ps on a path of 25 ps. With the cones, ``F1/D`` and ``F2/D`` took 20 ps of
budget each and ``G/A`` none, one BUFx2 went on each of ``F1/D`` and ``F2/D``,
and all three tests passed. A chain file that lacks the cone of ``F2/D`` stops
with "no fan-out of F2/D", and one whose cones miss the edge from ``G/A`` to
``F1/D`` stops with "edge G/A to F1/D lies in no fan-out cone".

In round 1 of run b05c the cones of the 26 chain pins related the same 28
pairs as the chain edges. The parted case did not occur on this database, so
the change did not alter its cells.

4.4 The B database
------------------

The table compares the ECO and sign-off of run b05c with run b04.

=====================================  ==================  ==================
Figure                                 Run b04             Run b05c
=====================================  ==================  ==================
Hold endpoints before repair           128 under 8 ps      14 under 5 ps
Transition buffers                     1,443               1,442
Hold cells                             131                 14
Instance changes, of placed cells      1,574 (1.68%)       1,456 (1.55%)
Setup at SS, ECO's own timing          +39.35 ps           +39.28 ps
Hold at FF, ECO's own timing           +8.02 ps            +5.01 ps
Setup at SS, sign-off                  +40.6 ps            +40.5 ps
Hold at FF, sign-off                   +7.2 ps             +4.3 ps
Worst transition at SS, sign-off       99.92 ps            99.86 ps
=====================================  ==================  ==================

All 14 endpoints under 5 ps, ``stat_record`` among them, were mended in round
1, with 13 HB1 cells on their own pins or on gate inputs of their chains and a
BUFx2 before the SRAM pin ``u_tape.g_bank[2].u_bank.u_macro/wdata_in[25]``. Round 2 split two nets and resized five of the ECO's own buffers for
transition, and no cell of A was moved or resized. The sign-off run on the
b05c B database:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 684 s
   PASS  slack        36 of 36 items passed, 686 s
   figures: period_ns=1.176 setup_slack_ns=0.040544 hold_slack_ns=0.004316

The worst hold at FF, +4.32 ps in both modes, is the SRAM pin
``u_tape.g_bank[7].u_bank.u_macro/wdata_in[43]``, which the ECO read at
+7.00 ps and left alone. Run b05d paired all endpoints of this database and
found the same largest gap, 4.59 ps, so it again gives a target of 5 ps. The
gaps at the endpoints that the ECO read between 5 and 8 ps were at most
1.35 ps on 109 register pins and 2.69 ps on 3 SRAM pins, the largest on the
pin above.

5. Checks of the change
=======================

``eco/hold_gap.py`` was run on damaged copies of the ECO file of run b05a and
on a folder with no sign-off output:

=====================================================  ===============================================================
Input                                                  Result
=====================================================  ===============================================================
Whole                                                  every endpoint paired, target 5.0 ps
Two endpoints taken out of the ECO file                stops: mode func, 2 only in sign-off (m_desc0_data[29], ...)
A shift endpoint renamed in the ECO file               stops: 1 only in the ECO session (no_such/D), 1 only in sign-off
A slack of ``n/a``                                     stops: cannot read 'hold func FF ... n/a'
No sign-off output                                     stops: cannot read .../timing/func/FF/sta.tsv
=====================================================  ===============================================================

6. Not run
==========

Only slack, frozen and electrical were signed off on the B database of run
b05c. Its equivalence with A, the views, DRC, LVS and the other checks were not
run. The BUFx2 hold delay of the ECO's table, which left ``stat_record`` short
after round 1 of run b05b, was not changed. The target rests on two B
databases of one A database (runs b05a and b05d). The parted-chain case was
shown in the test only, since neither run met it.
