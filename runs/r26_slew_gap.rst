======================================
r26: transitions of A against sign-off
======================================

1. Runs
=======

The 10% slew margin of release 1.3 was set in run r23 on the A of release
1.2, which had been repaired to B's 95 ps. Run r26 measures the gap again on
an A repaired to its own 140 ps limit with that margin (126 ps), the A of run
r26b of run record *r26: SRAM derate, hold pairing and the margins of A*, and
on the A built with the new margin. Every pin was read twice in the same
session script, ``scripts/slew_gap.tcl``, once on the flow's parasitics and once
on the sign-off parasitics of the same database, and the two reports were
paired pin by pin with ``scripts/slew_pairs.py``. The sign-off command's own
worst pins check the second reading.

=====  ========  ============================================================================
Run    Commit    What ran
=====  ========  ============================================================================
r26e   628ee3c   ``scripts/slew_gap.tcl`` at SS and FF with ``GAP_FLOOR=60`` on the A of r26b,
                 on ``6_final.spef`` and on the sign-off parasitics of r26b, and
                 ``scripts/slew_pairs.py`` on each pair of reports
r26f   a5a49fc   the same on the A of run r26d, built with the 5% margin, against its sign-off
                 run ``--only slack,electrical``
=====  ========  ============================================================================

2. Gap on the A built to 126 ps
===============================

On the sign-off parasitics the flow's session read the sign-off command's
worst pins within 0.03 ps of sign-off. The table gives the three readings at
those pins.

======  ==============================================================  ======  ========  ===========
Corner  Pin                                                             Flow    Sign-off  Sign-off RC
======  ==============================================================  ======  ========  ===========
SS      ``u_tape.g_staging_row[1].g_staging_word[2].u_gate.u_cell/SE``  128.32  119.55    119.52
FF      ``_117911_/A2``                                                 94.96   94.42     94.43
======  ==============================================================  ======  ========  ===========

The pairing over every pin above the floor in either reading gave:

.. code-block:: text

   SS: pins over 100 ps: 2281; flow minus sign-off RC: mean +1.83, least -3.46 at sram_hold322516/A, most +9.18 at _086615_/Y ps
       pins where the flow reads lower: 54, by at most 3.46 ps
   FF: pins over 70 ps: 22; flow minus sign-off RC: mean +2.81, least +0.53 at _117911_/A2, most +4.63 at load_slew284737/A ps
       pins where the flow reads lower: 0, by at most -0.00 ps

The flow's extraction, which reads more capacitance than sign-off's (run
record *r26: SRAM derate, hold pairing and the margins of A*), makes its
transitions pessimistic on most pins. Where it reads lower, the gap is at most
3.46 ps, 2.5% of the 140 ps limit. The worst pin at SS, a scan-enable pin of
the ``scan_en`` tree, read 128.32 ps in the flow and 119.55 ps at sign-off.

3. Margin and the rebuilt A
===========================

``slew_margin`` and ``routed_slew_margin`` are now 5%, a target of 133 ps,
twice the largest under-reading, because the measurement rested on one
layout. The capacitance margin stays at 10%. A was rebuilt with the new margin
(run r26d) and measured the same way (run r26f):

.. code-block:: text

   SS: pins over 100 ps: 2903; flow minus sign-off RC: mean +2.13, least -10.17 at hold324655/A, most +9.28 at rebuffer328128/Y ps
       pins where the flow reads lower: 29, by at most 10.17 ps
   FF: pins over 70 ps: 36; flow minus sign-off RC: mean +2.20, least -0.90 at rebuffer295192/A, most +6.16 at rebuffer318699/A ps
       pins where the flow reads lower: 9, by at most 0.90 ps

The largest under-reading grew to 10.17 ps, at the input of a hold cell that
the sign-off parasitics put at 101.06 ps, 39 ps under the limit. On both
layouts no pin that the sign-off parasitics put over 110 ps read lower in the
flow (the least gap there was +0.33 ps and +0.46 ps), so the under-readings lie
far from the limit and the margin stays at 5%. The sign-off run of r26d passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 824 s
   PASS  slack        36 of 36 items passed, 825 s
   figures: period_ns=1.176 setup_slack_ns=0.018657 hold_slack_ns=0.007338

The table compares the two A layouts.

=========================================  ================  ================
Figure                                     r26b, 10%         r26d, 5%
=========================================  ================  ================
Cells                                      101,232           101,218
Cell area                                  12,627.7 um2      12,588.2 um2
Setup at SS, flow                          +15.7 ps          +11.8 ps
Setup, sign-off                            +23.97 ps         +18.66 ps
Hold at FF, flow                           +11.72 ps         +7.29 ps
Hold, sign-off                             +10.92 ps         +7.34 ps
Worst transition at SS, flow               128.32 ps         135.21 ps
Worst transition at SS, sign-off           119.55 ps         129.26 ps
Worst transition at FF, sign-off           94.42 ps          81.94 ps
=========================================  ================  ================

The new margin saves 14 cells and 39.5 um2 of cell area, and costs 5.3 ps of
setup and 3.6 ps of hold at sign-off. The B ECO on the A of r26d missed setup
in its own view by 0.72 ps and stopped (run record *b07: B hold target from two
databases and the ECO's own stop*). On that B database sign-off read setup at
+14.53 ps but two pins over B's 100 ps limit, the first ``hold324655/A`` at
100.7 ps, the pin that the flow reads 10.17 ps low on this A. B's 95 ps
transition target leaves 5 ps for such a gap, so this A has no B database that
meets B's limits, and B's transition target must be set again before the 5%
margin can serve a release.

``scripts/slew_pairs.py`` stopped on a report whose status word was changed
("cannot read" the line) and on a report with one pin of the other taken out
("1 pins over 70 ps lack a reading ... lower the floor of the reports").

4. Decision
===========

The margin goes back to 10% (126 ps) in both settings. The 5% margin saves
39.5 um2 on A, and A would meet its own limits with it, but the B built on that
A fails B's transition limit, and A is the base of B and C. The gap measured on
the A built to 126 ps, 3.46 ps, is a quarter of the 14 ps that 10% keeps in
hand. With the margin at 10% the A of the release is the A of run r26b, equal
to that of run r25.

5. Not checked
==============

Shift-mode loads were not paired separately, since ``slew_gap.tcl`` times the
functional constraints with ``scan_en`` free. The capacitance margin was not
measured, and the TT corner was not paired. The A of r26d had no sign-off run
beyond slack and electrical.
