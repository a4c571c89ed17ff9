==============================================
b03: stepping B ECO rewritten for hold repair
==============================================

1. Runs
=======

The stepping B ECO of commit 4bb9db2 (``eco/jtb_b.tcl``, ``eco/hold_budget.py``)
with the change count of commit 67e3f40 ran on two A databases, on four
threads. Each run was ``make eco eco-equiv eco-gds`` followed by ``signoff run
signoff/jtb_b.toml --only frozen,slack,electrical -j 2`` with the frozen
table of commit dc19ede. The table lists the runs.

=========  ==============================================  ===================  ==========
Run        A database                                      B folder             Make time
=========  ==============================================  ===================  ==========
b03a       Release 1.0 A (``/var/cache/jtb-clean2/jtb``)   ``jtb-eco-h/r10``    2 min 31 s
b03b       Trial A with hold repaired to about 5 ps        ``jtb-eco-h/h1``     2 min 45 s
           (``/var/cache/jtb-exp/ahold``)
b03c       As b03b, hold target raised to 14 ps            ``jtb-eco-h/h14``    router only
=========  ==============================================  ===================  ==========

Run b03c is a copy of the script with only the hold target changed, run
directly in the router to load the hold repair well beyond its normal work.
It was not signed off.

2. Cause
========

The release 1.0 review found four faults in the ECO.

The hold budget read the wrong setup slack. The script wrote the fan-in cones
of the functional pass and of a pass with ``scan_en`` at 1 into one file, both
under the functional constraints, and the budget script kept the last slack
that it read for a pin. A pin in both cones was therefore budgeted by its
slack with ``scan_en`` at 1. A pin with no setup path was given 1e6 ps, so it
could take any delay, and the B shift constraints were never read.

The frozen check held nothing of the placement of B to that of A. Run b02 had
moved two resized cells of A (``rebuffer1276`` and ``rebuffer537``).

The change table of ``eco/count_changes.py`` gave its share against 104,303
instances of A, taps and macros counted, while the sign-off goal
``instance_change_pct`` divides added, resized and moved cells by the placed
cells of B.

The script had 16 procedures, most of them called once. Its slew reader took
only the report lines that matched a pattern, so a report in another format
read as no violation.

3. Fix
======

3.1 Modes and hold budget
-------------------------

The script reads ``constraints/b/jtb_b_func.sdc`` as mode ``func`` and
``constraints/b/jtb_b_shift.sdc`` as mode ``shift``, with a scene of each mode
at SS and FF. The hold endpoints under the target are taken from both modes,
each with its worst slack. From each endpoint the script follows the fan-in
back while exactly one input of the driving gate lies under the hold target,
so that every pin of this chain carries all the short paths of the endpoint.
The functional mode no longer loads its outputs with the 10 fF of the shift
mode, since the shift scenes now carry that load.

Every chain pin is timed for setup in both modes, whatever mode it failed hold
in, because its delay cell slows both. ``eco/hold_budget.py`` keeps the least
slack over the modes, rejects a chain file with a missing or repeated mode, and
gives a pin that no mode times a budget of 0. Such a pin never takes a delay
cell: its endpoint takes one on a timed pin of its chain, or is listed as
without budget and left to the next round. The budgets are shared out by the
maximum independent set method of *Budget Management with Applications*
(sections 3.1 and 3.4), now on each group of related pins alone. A pin that
more failing endpoints share is preferred, and an SRAM input takes only a
BUFx2, since an HB cell there breaks the transition limit.

3.2 Placement
-------------

Every cell that the ECO did not add is locked while the added cells are
legalized, and gets its own status back afterwards. A cell of A is upsized
only where the larger cell fits on the filler sites to its right, so it keeps
its place. ``placement`` was added to the ``keep`` list of ``[frozen]``. The
ECO's new cells are not start cells and need no exception: an exception
``eco_b_*`` failed the check with "1 frozen.except names that match no change".

3.3 Change share
----------------

The share is now (added + resized + moved) / placed cells of B, where placed
cells leave out fill, decap, taps and macros. On the release 1.0 B database
this gives 99,369 placed cells, the figure ``placed_cells`` of its sign-off
report, and 1.35%, its ``instance_change_pct``. The table prints the base.

3.4 Script
----------

The script is a sequence of steps, with procedures only for work that repeats
(slew report, hold endpoints, setup slack of a pin, timing report, insertion,
sizing). The slew reader stops the ECO on any line that it cannot read, and
when the pins read differ from the count of the timer. The script also stops,
and keeps the database only as ``eco_failed.odb``, when B misses setup, hold,
transition, antenna or routing limits.

The first run on the trial database left 238 router violations, most of them
where new buffer nets reach the tape bank pins on M4. The signal nets named at
the markers now lose their wires and are routed again, up to twice. That
cleared all 238 in one pass.

4. Results
==========

4.1 Timing of the ECO
---------------------

The table gives the ECO's own timing before and after each run
(``reports/eco_before.rpt`` and ``reports/eco_after.rpt``), at 10 ps of hold
uncertainty.

=================================  ===========  ===========  ===========  ===========
Figure                             b03a, A      b03a, B      b03b, A      b03b, B
=================================  ===========  ===========  ===========  ===========
Setup, func SS                     +27.55 ps    +27.53 ps    +60.55 ps    +60.54 ps
Setup, shift SS                    +789.44 ps   +789.42 ps   +772.51 ps   +771.97 ps
Hold, func SS                      +30.46 ps    +30.42 ps    +24.28 ps    +25.03 ps
Hold, func FF                      +9.44 ps     +9.44 ps     +4.74 ps     +8.01 ps
Hold, shift SS                     +30.46 ps    +30.42 ps    +24.28 ps    +25.03 ps
Hold, shift FF                     +9.44 ps     +9.44 ps     +4.86 ps     +8.01 ps
Pins over 100 ps                   851          0            1,332        0
Hold endpoints under 8 ps          0            0            84           0
=================================  ===========  ===========  ===========  ===========

In run b03b the 84 endpoints under the 8 ps target took one HB1xp67 each: 74
on a scan input, 9 on a data input and 1 on an input of the gate that drives
the data input of ``u_regs.u_port.read_address[0]`` (``_099252_/A2``), where
the budget method had placed that chain's budget. Their chains held 98 pins, none untimed, and every
endpoint had budget. Both equivalence proofs found the netlists equivalent
(exit 0).

4.2 Changes
-----------

The table gives the change count of ``make eco`` for each run.

========  =======  ========  ======  ============  ======
Run       Added    Resized   Moved   Placed cells  Share
========  =======  ========  ======  ============  ======
b03a      1,335    3         0       99,371        1.35%
b03b      1,607    0         0       94,991        1.69%
b03c      5,484    0         0       98,868        5.55%
========  =======  ========  ======  ============  ======

Run b03c took 3,915 HB1xp67 cells in its first round for 3,947 endpoints under
14 ps, 3,699 of them on scan inputs, and reached +11.07 ps of hold at func FF
with setup at +60.47 ps. The change count failed it (exit 1).

4.3 Sign-off
------------

The table gives the sign-off figures of the two partial runs. Both passed
frozen, slack and electrical.

=================================  ===========  ===========
Figure                             b03a         b03b
=================================  ===========  ===========
Setup slack, func SS               +23.11 ps    +63.72 ps
Hold slack, func FF                +9.10 ps     +7.14 ps
Hold slack, shift FF               +9.10 ps     +7.14 ps
Hold slack, func SS                +30.90 ps    +23.69 ps
Worst transition, SS               99.5 ps      96.3 ps
cells_moved                        0            0
=================================  ===========  ===========

Sign-off read hold at FF 0.34 ps (b03a) and 0.87 ps (b03b) below the ECO's
timing. The trial A database alone, with ``--only slack``, read +4.43 ps of
hold and +61.85 ps of setup, so it meets 0 ps before the ECO and the delay
cells serve the 8 ps target.

The frozen check with ``placement`` failed on the release 1.0 B database, as
it must:

.. code-block:: text

   fail placement: 2 changes: rebuffer1276 (was 136.89 140.94 R0, is 137.16 140.94 R0),
        rebuffer537 (was 226.53 46.71 MX, is 226.476 46.44 R0)

4.4 Budget of a pin in both cones
---------------------------------

The endpoint ``u_tape.g_bank[7].u_buffer.g_entry[1].stored_word[62]$_DFF_P_/SI``
misses the target by the same 7.56 ps in both modes on the trial database, and
its chain is the pin alone. The release 1.0 script (commit 2444a30) was run to
its first cone file on the same database, and its budget was taken with its own
budget functions at the 15 ps setup margin. The table compares the two.

===================================  ====================  ====================
Figure                               Release 1.0 script    This script
===================================  ====================  ====================
Setup slack, functional pass         1033.62 ps            1033.62 ps
Setup slack, second pass             1034.76 ps            9858.76 ps
                                     (``scan_en`` at 1)    (shift constraints)
Slack used                           1034.76 ps (last)     1033.62 ps (least)
Budget                               1019.76 ps            1018.62 ps
===================================  ====================  ====================

The difference is small here because the pin's setup slack is large. All 159
cone pins of the release 1.0 file lay in both cones. A chain file with one
pin untimed in both modes put the delay cell on the timed pin behind it
(budget 285 ps at 300 ps of slack), and an endpoint whose only pin was
untimed was listed as without budget. A file that lacked the shift slack of
one pin stopped the budget script with "no setup slack of a/D in mode shift".

4.5 Slew reader
---------------

The reader was taken from the script into ``tclsh`` and run on a 95 ps
violator report of the release 1.0 A database, for which the timer counted
1,676 pins, and on damaged copies of it.

=============================  ===================  =====================================
Report                         Release 1.0 pattern  This reader
=============================  ===================  =====================================
Whole                          1,676 pins           1,676 pins
First 900 lines                896 pins             stops: 896 pins read, timer counts 1,676
"(VIOLATED)" as "VIOLATED"     0 pins               stops: cannot read line 5
Missing                        0 pins               stops: cannot read the slew report
=============================  ===================  =====================================

4.6 Limits of B
---------------

A copy of the script with no ECO round, run on the trial database, stopped as
it must, wrote only ``eco_failed.odb`` and left no ``6_final`` files:

.. code-block:: text

   Error: jtb_b_no_rounds.tcl, 595 eco: the B database misses the B limits: 1332 pins over 100 ps transition

5. Open points
==============

Only frozen, slack and electrical were signed off. The GDS of both B databases
was merged but not checked for DRC or LVS, and the views, the target check and
the scan shift simulation were not run on them. The moved-cell failure was
seen on the release 1.0 B database, not on a database edited by script.

Each hold endpoint on the trial database took its own delay cell, because
almost all of them are scan inputs fed straight from the neighbouring flop's
QN, where no chain pin is shared. After the transition repair about 1,300 hold
cells fit under the 3% limit, and run b03c needed three times that. A release
1.1 A database that leaves more endpoints under the target needs its scan
hold repaired in A, or a hold target closer to the measured sign-off gap.
