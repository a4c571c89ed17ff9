===========================================
r00: stack window and the placed cell count
===========================================

1. Question
===========

The plan sizes the area mainly by ``STACK_WINDOW``, planned at 16 levels and
accepted from 8 to 32, and asks for the window that brings the placed cell
count nearest 50,000. The design admits only multiples of 8 from 16 up, since a
window below 16 lets a refill meet a spill on one single-port bank
(*Honesty-JTB Specification and Plan*, section 9.1), so 16, 24 and 32 were
synthesized.

2. Run
======

The RTL of commit f411a91 was synthesized three times with the flow's
synthesis script, at the slow corner, changing only the top-level parameter.
The window of 16 was then taken through the flow (build a scratch build (a3)).

The table gives the synthesis figures.

==============  ==========  ===========  ==============  ==============
STACK_WINDOW    Cells       Registers    Area (um2)      Margin (ps)
==============  ==========  ===========  ==============  ==============
16              71,462      16,402       17,252.1        46
24              79,880      18,123       18,634.9        13
32              88,954      19,845       19,963.7        38
==============  ==========  ===========  ==============  ==============

Each further 8 levels costs about 8,500 cells: 1,700 flops of window entries
and start slots, and a wider same-beat match and count update over the window.
At a window of 16, synthesis gave 71,462 cells with 16,402 registers and
17,252.1 um2, and estimated the clock of 1,176 ps met with 46 ps to spare.

3. Growth to placement
======================

With a window of 16 the placed design held 90,534 cells after detailed
placement and about 98,000 after the tree, hold repair and routing (runs r05
and r06 of ``runs.csv``). The growth from synthesis to placement is 1.27. In the
placed netlist of a scratch build (a3) the inverters rose from 12,598 to 24,739 and
the buffers from about 1,000 to 6,776, added by the placer's timing and load
repair, and 6,148 taps came in. The tree and hold repair add about 6,000 more.

4. Decision
===========

``STACK_WINDOW`` stays at 16, the smallest window the design admits, because
every larger window moves the count further from 50,000. The placed count is
still about twice the plan's estimate. The tape writer alone is about 34,000
cells at synthesis, and the event beat that carries each lane's entry, slot and
patch between the bracket matcher and the tape writer accounts for much of the
flops. The count stays under the limit of 100,000 cells; the miss against the
estimate is listed among the known weaknesses of the *Honesty-JTB Release
Notes*, section 7.
