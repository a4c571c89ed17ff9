=====================================
r03: clock tree insertion delay
=====================================

1. Cause
========

The clock enters at the southwest corner and must reach 15,700 register and
SRAM clock pins, about 100 of them clock gates whose branches the tree builder
balances against the free ones. With the trunk to the die centre, the tree
builder's own estimate at SS put the insertion between 322 and 356 ps in every
trial, against the target of 350 ps. The trunk alone takes about 165 ps to the
centre (port, root buffer and three trunk buffers); the tree below it has nine
to eleven levels.

2. Trials
=========

Each trial rebuilt the tree on one placement of the working tree at commit
594f628 (RTL still under edit), with everything else as in ``flow/cts.tcl``.
The figures are the tree builder's report, slow corner, no derate.
The first two rows ran on an earlier placement of the same tree.

The table lists the trials in the order they were run.

======================================================  ==================  ==========
Tree                                                    Insertion (ps)      Skew (ps)
======================================================  ==================  ==========
four trunk buffers, clusters of 24                      331.7 to 349.8      18.0
three trunk buffers, clusters of 24                     322.5 to 344.7      22.2
three trunk buffers, clusters of 24 (new placement)     328.8 to 356.3      27.6
trunk and root in BUFx24                                337.6 to 366.5      28.8
no trunk, tree from the pin                             309.5 to 333.2      23.7
three trunk buffers, slew target 40 ps                  323.0 to 344.8      21.9
three trunk buffers, clusters of 32, slew target 40 ps  326.9 to 352.4      25.5
three trunk buffers, clusters of 40, slew target 60 ps  313.8 to 346.4      32.6
three trunk buffers, clusters of 32, slew target 50 ps  318.3 to 345.5      27.2
======================================================  ==================  ==========

3. Decision and open problem
============================

The flow keeps three trunk buffers and clusters of 24. No setting gained more
than 10 ps, and the trunk itself costs about 20 ps against a tree from the pin.
After routing, run 46eee0f gives the mean clock arrival at SS in
``reports/6_final_latency.rpt`` (see ``r01_first_layout.rst``). The latest
registers stay close to the 350 ps target, so the insertion is an open problem.
Candidates are clock gates placed by the tree nearer the root, the stronger
ICG sizes at the top of gated branches, and a higher clock layer than M4.
