=================================================
f15: the grade's late clock sinks
=================================================

1. Cause
========

In release run r32 the grade's own target check read a clock insertion of
361.7 ps at SS over the 350 ps cap, with 77.0 ps of skew (run r31: 331.1 ps).
The latest pins were the flops behind the staging gate of word 3, row 0. Their
path, read with the sign-off parasitics of the rebuilt r32 layout, runs through
``clkbuf_leaf_10_clock_trunk_net_1``, a BUFx4 that drives eight clock gates
with 66 ps of slew (55 ps), and behind the gate through a BUFx16f and a BUFx4
leaf of 14 flops (48 ps). 149 pins were over 350 ps, behind ten leaf buffers.
The tree builder also pads early branches with buffers of a single load.

2. Change
=========

After the tree is built and the SRAM clock pins join their leaves, the tree
stage may take sinks later than a bound in its own timer (``flow/cts.tcl``,
set for the grade only in ``flow/fast/settings.tcl``). Up the path of each
such sink it takes out the first buffer of the builder's with a single load
and sizes up the other buffers and clock gates one step, but leaves every cell
below which some sink lies within 25 ps of the earliest sink, so that the
skew does not grow from below. Three rounds at most. A sets no bound, and its
tree is as before.

Trials of the rule on the tree stage's database of r32's grade, in a session
of their own, showed that sizing alone (with no floor) took the stage's latest
arrival from 365.5 to 342.5 ps but its earliest from 295.4 to 269.0 ps. With
a floor of 25 ps and the gates sized up to ICGx5, the latest read 351.7 ps and
the earliest 294.2 ps; with a floor of 15 ps, four rounds and the gates sized
up to ICGx8DC, the latest read 374.6 ps, because a larger cell loads the net
above it. The floor of 25 ps and sizes up to ICGx5 were taken.

3. Runs
=======

Each run rebuilt the grade with ``make fast views-fast FAST_BUILD=build/fast2``
at three threads, f15 from an empty folder with the change uncommitted on
commit 3c3af63, f16 and f17 from f15's placement with only the bound changed
(f16 on commit 3c3af63, f17 on commit a019e90). The runs are listed in the
order of their bounds.

=====  ===========  =============================================================
Run    Bound        Result
=====  ===========  =============================================================
f15    335 ps       rounds: 229, 2 and 1 sinks over the bound; 34 cells sized,
                    2 taken out. Routed and finished.
f17    328 ps       rounds: 1,172, 229 and 537 sinks over the bound; 303 cells
                    sized, 13 taken out. Routed and finished.
f16    320 ps       rounds: 4,473, 3,369 and 1,865 sinks over the bound; 1,160
                    cells sized, 27 taken out; the tree stage ended 5.8 ps short
                    of setup at 13,655.8 um2, and the route stopped with four
                    routing violations. Stopped.
=====  ===========  =============================================================

=================================  ==============  ==============  ==============
Figure                             grade, r32      f15             f17
=================================  ==============  ==============  ==============
Setup at 6_final (flow)            +9.1 ps         +13.1 ps        +15.7 ps
Hold at 6_final (flow)             +2.3 ps         +7.5 ps         +8.7 ps
Cell area at 6_final               13,912.7 um2    13,914.7 um2    13,945.1 um2
Placed cells                       108,227         108,719         108,643
Clock insertion (own check, SS)    361.7 ps        352.6 ps        344.1 ps
Clock skew (own check, SS)         77.0 ps         66.5 ps         62.5 ps
=================================  ==============  ==============  ==============

The latest pins of f15 are the flops of column 2, depth 1 of the record
buffer (352.4 to 352.6 ps); the earliest is the read clock of tape bank 7
(286.1 ps). The routed layout read the latest pins about 17 ps later than the
tree stage's timer did, so f17 set the bound 7 ps lower. Its latest pins are
the flops of column 3, depth 0 of the record buffer (344.1 ps), its earliest
a flop of bank 0's buffer (281.7 ps), and the own target check passed all
16 targets on it.

4. Taken
========

The bound of 328 ps (f17) is taken. It costs 32.4 um2 of cell area against
r32's grade, which is over its area goal either way.

In release run r33, which rebuilt f17's layout, the sign-off electrical
check of the grade found two clock leaf inputs behind the clock gate of
column 3, depth 0 of the record buffer over the 100 ps limit at SS (102.8 and
100.4 ps): the step had sized those leaves up under a BUFx16f that has no
larger size. The own target check does not read the layout's slews, and the
flow's repair leaves clock nets alone, so no check before sign-off saw it
(run record *r33: release run with the grade's late clock sinks*).
