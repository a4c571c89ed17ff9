=================================================================
c02: stepping C routed with the nets of B held
=================================================================

1. Runs
=======

Every run used two threads on two CPUs. The B database and the C sources
are copies of those of the release run r25 (``build/eco`` and ``build/c``),
and make was given ``-o build/eco/6_final.gds`` so that it took the B database
as it stood. The table lists the runs.

=====  ========  ================================================================
Run    Commit    What ran
=====  ========  ================================================================
c02a   c7b2342   ``eco/c_changes.py`` on the B and C databases of run r25, against
                 the net list of the r25 C ECO, and again at cab0302 for the
                 tables by layer
c02b   dc01ee2   ``make eco-c eco-c-gds`` on the B database of run r25
c02c   dc01ee2   ``signoff run signoff/jtb_c.toml --only frozen -j 2`` on run c02b
c02d   dc01ee2   ``signoff run signoff/jtb_c.toml --only routing``, at ``-j 2``
                 (twice, once with antenna) and at ``-j 1``, on run c02b
c02e   dc01ee2   ``signoff run signoff/jtb_c.toml --only slack,electrical -j 1`` on
                 run c02b
c02f   0deb2b6   ``make eco-c-equiv`` on run c02b
c02g   0deb2b6   ``signoff run signoff/jtb_c.toml --only equiv -j 2`` on run c02b
c02h   0eb53f7   ``signoff run signoff/jtb_c.toml --only drc -j 2`` on run c02b
=====  ========  ================================================================

Run c02b took about 4 minutes: 1.5 for the edits, 15 s for the route session,
2 for the timing session and half a minute for the change table. Builds at
commits 233f95d and cab0302 wrote the same C DEF byte for byte. Three trials
of the route session on the same edits came before them, the last with the
committed rule. They are described in section 3. Every run of the sign-off
command was watched and would be stopped above 7.8 GB, within the 8 GB given
to this work. Each try of run c02d was stopped there, while its first routing
tile ran.

2. Cause
========

The change table of run r25 lists 46 nets that differ from B, and the ECO's
net list (``eco_c_nets.txt``) holds 43. Run c02a names the other three:

.. code-block:: text

   net change: _015931_ differs from B but the ECO did not change or route it
   net change: _033652_ differs from B but the ECO did not change or route it
   net change: _051483_ differs from B but the ECO did not change or route it
   46 nets differ from B, 43 on .../eco_c/reports/eco_c_nets.txt: 3 do not match

The retry loop after the detailed route did not run in r25. The router
ended its first pass with no violation, and ``eco_c_route_drc.rpt`` is empty.
The three nets were moved by that detailed route itself, which also moves the
wires of nets next to the new ones, whatever their wire type or dont_touch
says. Each keeps its pins, and only a few shapes moved. Near (54.1, 41.2) um
``_015931_`` gained an M4 jog with two V3 vias, a V2 via and two patches, and
``_033652_`` gained an M2 patch. Near (49.8, 50.6) um ``_051483_`` had an M2
wire and a V1 via moved down by 72 nm. The retry loop would have routed
marked nets again without listing them, which commit 725d0b8 puts right, but
it was not the cause here. The sign-off frozen check of r25 counted the same
46 rerouted nets.

3. Change
=========

The C ECO now runs in three sessions. The edit session makes the netlist edits
on the B database, takes the wires off the changed nets (all but three, see
below) and writes the patched DEF. The route session reads that DEF and turns
every other net into a special net whose wire shapes become special wires, so
that the router treats them as obstacles. It routes the changed nets with the
router's signal layers set to M2 to M4, fails on any violation left after two
retries of changed nets, and fails if a changed net has new shapes above M4.
The splice then copies the wiring of the changed nets into the patched DEF, so
every held net keeps the text of B. The final session reads the spliced DEF,
extracts, times, checks antennas and wiring, and writes the C database. The
wiring check and the per-net layers are the router's own commands and come
from a hook in the tools folder.

Three changed nets have wires of B above M4 (``_003982_`` on M5 and M6,
``_003984_`` and ``net285537`` on M5). They keep their wires of B, and the
router adds the new branches and removes those that led to the four pins that
``net285537`` lost, after which the router's wiring check finds no dead end.
Every other changed net is routed anew. The trials showed why. With all wires
removed, V4, M5, V5 and M6 lost the shapes of those three nets. With the wires
kept on every net that only gains pins, the router took three such nets up to
M6 beside their old wires, though their layers were set to M2 to M4.

The change table now also fails when a net that differs from B is missing
from the ECO's list or a listed net equals B, when any clock net differs from
B, and when a free spare input is off the tie level of its function. It
counts wires and vias on their own layers. The sign-off configuration of C
holds the wires, vias and fill of V4 to M9 to those of B.

4. Figures
==========

4.1 Nets and masks
------------------

The table compares the C database of run r25 with that of run c02b. Counts of
nets come from the change tables, and the frozen figure from the sign-off
command.

=====================================  ==============  ==============
Figure                                 Run r25         Run c02b
=====================================  ==============  ==============
Nets that differ from B                46              43
Nets on the ECO's list                 43              43
Nets that differ but are not listed    3               0
Rerouted nets, frozen check            46              43
Layers with changed wires or vias      V1 to M7 (12)   V1 to M4 (6)
Clock nets that differ from B          0 of 1,587      0 of 1,587
Spares used                            20              20
Cells changed                          0               0
=====================================  ==============  ==============

M1 holds no changed wire in either run, and changes only under the
enclosures of added and removed V1 vias. Run c02c passed every frozen item,
among them each of the ten held layers:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 188 s
   ports, pins, outline, clock_tree, base_layers: 0 changes
   layer/V4 ... layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

4.2 Wires and vias by layer
---------------------------

The table gives the wires and vias removed and added on each layer, as the
change table of the final script counts them, for both runs.

=====  =====  =============  ===========  =============  ===========
Layer  Kind   Removed r25    Added r25    Removed c02b   Added c02b
=====  =====  =============  ===========  =============  ===========
V1     vias   93             113          89             109
M2     wires  159            192          132            160
V2     vias   108            157          86             135
M3     wires  84             140          62             121
V3     vias   22             63           7              65
M4     wires  20             55           5              35
V4     vias   10             26           0              0
M5     wires  9              34           0              0
V5     vias   2              12           0              0
M6     wires  1              8            0              0
V6     vias   0              4            0              0
M7     wires  0              2            0              0
=====  =====  =============  ===========  =============  ===========

4.3 Clock trunks
----------------

The change table compares the wiring of every clock net, the trunks and the
leaf nets, with B. All 1,587 clock nets are identical in both runs. The
wires and vias of the clock nets on the upper layers are the same in B, r25
and c02b:

=====  ======  ======  ======  ======  ======  ======
Layer  V4      M5      V5      M6      V6      M7
=====  ======  ======  ======  ======  ======  ======
Count  3,788   5,443   1,988   2,287   1,868   1,073
=====  ======  ======  ======  ======  ======  ======

4.4 Checks of the route
-----------------------

The new checks of the route were each seen to fail on a bad input. The route
session, given a patched DEF in which the nets that only gain pins keep their
wires of B, as in the second trial, stopped after routing:

.. code-block:: text

   c_route: new wires above M4 on _003983_, _003985_, _016068_

The router's wiring check, whose count the final session holds to that of B
(no fault), found 10 faults, opens and dead ends of that net, on a copy of the
C DEF with one M4 wire of ``eco_c_marks_n_buffer`` taken out.

The unit tests of ``make test-eco`` show the change table failing on one extra
rerouted net, on a listed net that equals B, on a moved clock trunk, on a
released spare tied low where its function is tied high and on an unknown via,
and the splice failing on a net with other pins or no wires. They pass on the
true net list and on spares tied as the spare stage ties them.

4.5 Timing, equivalence and routing
-----------------------------------

The route session ended with no violation, so no retry ran, and the router's
wiring check found no fault in B or in C. The final session read the same
slacks as run r25 in its own corner sessions:

====================  ========  ========  ========  ========
Figure                Setup SS  Hold SS   Setup FF  Hold FF
====================  ========  ========  ========  ========
Run r25, ps           15.74     27.54     235.84    7.12
Run c02b, ps          15.74     27.54     235.84    7.12
====================  ========  ========  ========  ========

Run c02e passed the sign-off slack and electrical checks with the worst
slacks of run r25 (setup 21.33 ps at SS, hold 6.05 ps at FF). Hold at SS read
27.10 ps against 27.12 ps in r25, and no pin is over 100 ps at any corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1436 s
   PASS  slack        36 of 36 items passed, 1437 s
   figures: period_ns=1.176 setup_slack_ns=0.021331 hold_slack_ns=0.006051

The C netlist, now written from the spliced DEF, holds the same lines as that
of run r25 in another order. In run c02f the equivalence checker proved it
equal to the reference netlist of the patched RTL, register by register with
``scan_en`` held at 0, and run c02g passed the sign-off equivalence check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s

Run c02h passed the DRC check of the sign-off command. Its deck ran on 84 of
the 420 windows of the die, which the command draws, and found no marker
outside the 13 rules that stock blocks break too (65,571 such markers, against
65,577 in run r25). The GDS held every wire, via and pin of the C DEF.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1937 s

The worst slack through a changed gate moved by 13.5 ps at most
(``eco_c_paths.rpt``), and the least was 43.94 ps of hold at FF through the
ID bit, against 41.92 ps in r25. No pin is over the 100 ps limit of B. The
slowest pins of changed nets are slower than in r25, where ``_050705_`` and
``eco_c_data_1`` reached M7 and M5 and now stay on M4 and below:

.. code-block:: text

   spare_c0_0_0_nand2/A                     _050705_                           96.41 ps
   u_regs.u_port.reg_rdata[1]$_DFF_P_/D     eco_c_data_1                       91.69 ps

In run r25 the same pins read 87.93 ps and 88.48 ps. ``check_antennas`` found
no violation. The sign-off antenna check had nothing to judge in run r25 and
in a first try of run c02d, because the kit has no antenna rules.

5. Not checked
==============

The sign-off routing check did not run, because at one job as at two it went
past the 7.8 GB at which the watch stopped it, within the 8 GB given to this
work. The router's own reports stand in for it on the changed nets: no
violation left in the route session and no wiring fault in B or C. Whether the
84 windows of the DRC deck cover the changed nets was not checked. LVS, the
benches and the other sign-off checks did not run, nor did the views and
``make checks-c``.

The slowest pin of ``_050705_`` is 96.41 ps, past the 95 ps target of B and
3.6 ps under its limit. The final session holds C to the limit, not to the
target, so a later B whose nets start slower can fail there. The C database
is now read from the spliced DEF, so its .odb lacks what only the edit
session held, such as the dont_touch marks of the spares. No spare was
released in run c02b, so the new tie levels of released spares were checked
by the unit tests alone.
