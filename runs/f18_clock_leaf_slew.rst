=================================================
f18: slew of the grade's sized clock leaves
=================================================

1. Cause
========

Release run r33 failed the grade's sign-off electrical check on two pins over
the 100 ps transition limit at SS:

::

  clkbuf_leaf_1__017551_/A   102.8 ps
  clkbuf_leaf_2__017551_/A   100.4 ps

Both leaves hang on ``clknet_1_1__f__017551_``, the net of a BUFx16f behind
the clock gate of column 3, depth 0 of the record buffer. The late sink step
of the tree stage (run record *f15: the grade's late clock sinks*) had sized
its nine leaves up to BUFx12f and BUFx16f, and their inputs loaded the net to
88.0 ps in the tree stage's estimate. The BUFx16f has no larger size, and the
flow's transition repair leaves clock nets alone, so nothing after the tree
stage saw it.

2. Change
=========

After each round the step reads the input pins on the nets above the cells
that it sized (``flow/cts.tcl``). Where a pin is slower than
``cts_late_sink_slew``, 80 ps in the grade (``flow/fast/settings.tcl``), the
net's loads are split in two across its wider extent, and the far half is
driven by a copy of its buffer placed among them. Where the split net is still
over the bound, the round's sizes on it are taken back and the cells are kept
from later rounds. A sets no late sink arrival and is unchanged.

3. Runs
=======

Both trials rebuilt the grade of release run r33 in its own build folder with
``make fast views-fast`` at three threads, on the RTL of commit dfca316, with
``flow/cts.tcl`` and ``flow/fast/settings.tcl`` of the change copied in. f18
had the take-back alone (commit 40038d1), f19 the split as well (commit
e5a16e1). Placement equals r33's, since the grade's settings only add the
bound.

=====  ======================================================================
Run    Tree stage
=====  ======================================================================
f18    rounds of 1,172, 229 and 583 late sinks; in round 2 nine sizes taken
       back on one net
f19    rounds of 1,172, 229 and 595 late sinks; in round 2 one net split
       (``clkbuf_1_1__f__017551__split`` drives five of the nine leaves),
       nothing taken back
=====  ======================================================================

The table compares the final layouts. Pin transitions were read with the
final SPEF at SS in the flow's own timer, the insertion and skew with the own
target check (``make checks-fast``).

==================================  ==============  ==============  ==============
Figure                              r33 grade       f18             f19
==================================  ==============  ==============  ==============
Slowest pin at SS                   102.8 ps        91.9 ps         95.5 ps
Slowest clock pin at SS             102.8 ps        91.9 ps         under 88.9 ps
Clock insertion (own check, SS)     344.1 ps        358.7 ps        346.1 ps
Clock skew (own check, SS)          62.5 ps         75.6 ps         63.6 ps
Setup at 6_final (flow)             +15.7 ps        +26.4 ps        +14.1 ps
Hold at 6_final (flow)              +8.7 ps         +8.2 ps         +8.4 ps
Cell area at 6_final                13,945.1 um2    13,936.3 um2    13,937.2 um2
Placed cells                        108,643         108,629         108,713
==================================  ==============  ==============  ==============

In f18 the leaves kept their earlier sizes, and the flops of column 3, depth 0
behind them arrived at 358.7 ps, over the 350 ps cap, so the take-back alone
is not enough. f19 keeps the sizes and halves the load of the BUFx16f. Its
slowest pins are signal pins (``sram_hold424210/A``, 95.5 ps), and every own
target, the scan and reset-state checks passed on it.

4. Not run
==========

Neither trial was signed off. The grade of the release RTL, with the second
insert port of the completion buffers, takes the change in its release run.
