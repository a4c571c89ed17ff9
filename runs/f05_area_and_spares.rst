=============================================
f05: area recovery, spares and hold margin
=============================================

1. Cause
========

The layout of run f04 met the sign-off slack and electrical checks, but its
cell area of 13,512.3 um2 lay 112.3 um2 over the goal. Recovery on the routed
layout keeps ``recover_setup_margin`` of setup in hand, 10 ps in A, and the
flow read +6.2 ps after routing, so the recovery stage repaired four endpoints
instead of recovering area. Its log gives +6.249 ps of setup, no total
negative slack, +8.919 ps of hold and no pin at or over a limit on the routed
layout, and 8 resized instances, 4 up, 1 down and 3 to another threshold
voltage (*Log excerpts of the tools by run*, section 2).

On f04 the sign-off command read setup at +11.48 ps where the flow read
+11.12 ps on the final layout, so the flow's routed view is not optimistic
there.

2. Fix
======

The grade keeps 5 ps in hand for recovery. The same run adds the spare
clusters of the east end and keeps the hold margin, as below.

Spares. ``flow/spares.tcl`` places a cluster at each site that the setting
``spare_named_sites`` names, besides those of the tiles and of the reach
(none in A). The grade names one site in the rows just north of the south
patch-queue macro and one just south of the north macro, at x = 253 um. The
macros' halo and pin channels leave no row inside the region itself, so these
are its nearest free rows. Legalization put the clusters at (251.9, 46.4)
and (251.9, 102.3) um, and the layout holds 84 clusters of 756 cells
(52.66 um2), against 79 in A.

Hold margin. The flow's hold at FF (``scripts/hold_endpoints.tcl`` with
``HOLD_CORNERS=FF``, as the hold stage times it) was paired with the FF
report of the sign-off subset of f04 by ``scripts/hold_correlation.py``. The
table gives the gap, flow less sign-off, of the endpoints under 20 ps in
either reading.

==================  ======  =======  ======  ======  =====================================
Class               Pairs   Window   Mean    Most    Sign-off slack at the most (ps)
==================  ======  =======  ======  ======  =====================================
Register D          15,431  484      +0.59   +2.40   19.01
Register SI         16,091  11,396   +0.40   +3.55   16.19
SRAM input          1,313   327      +2.79   +7.62   16.61
From an input port  662     27       -2.02   +0.72   18.01
==================  ======  =======  ======  ======  =====================================

Under 15 ps the largest gap is 7.49 ps, at an SRAM input that sign-off reads
at 10.84 ps, and the largest register gap is 2.45 ps. The worst hold slack was
+8.92 ps in the flow and +8.11 ps at sign-off. The SRAM gap of the grade is
1.6 ps wider than A's 5.90 ps, but the SRAM inputs that show it lie 16 ps or
more above the target in the flow, because their delay cells overshoot. The
margin stays at 6 ps, since a larger one would add hold cells to the
registers, where the gap is under 3.6 ps, and the area has no room for them.

A trial run (f05y) synthesized the grade against A's constraints (1176 ps), to
start from A's smaller logic, with the same layout settings. It ended
placement at -16.0 ps and 12,246.3 um2, and the clock tree stage at 13,637.1
um2 with 109,839 cells, 403 um2 over this run. It was stopped after the tree,
and synthesis stays at the grade's own constraints.

3. Results
==========

Run f05 is commit 40e1fb1 built with ``make fast THREADS=2 CPUS=0-1``. The
flow's figures of each stage follow.

===================  ============  ============  ===========  ===============
Stage                Worst slack   Hold slack    Cells        Cell area
===================  ============  ============  ===========  ===============
``3_place``          +45.4 ps      +16.8 ps      93,807       12,297.3 um2
``4_cts``            +17.2 ps      +2.6 ps       98,920       13,234.5 um2
``5_route``          +23.2 ps      +8.9 ps       102,710      13,467.8 um2
``5_2_recover``      +7.2 ps       +8.9 ps       102,989      13,215.7 um2
``6_final``          +7.2 ps       +8.9 ps       102,989      13,215.7 um2
===================  ============  ============  ===========  ===============

Recovery resized 17,534 cells (9,930 down, 3,837 to another threshold
voltage) and gave back 252.1 um2. The final layout has 184.3 um2 left under
the goal. The global route overflowed by 399 markers and detailed routing
left no violation. Against A's release layout the classes of
``scripts/area_classes.py`` are:

=====================================  ===========  ===========
Class                                  A (um2)      f05 (um2)
=====================================  ===========  ===========
Scan flops                             5,874.8      5,903.1
Clock gates                            155.1        174.6
Timing repair buffers and inverters    972.9        238.3
Slew and load repair buffers           469.3        1,434.1
Logic remapped by timing repair        202.0        188.2
Hold and SRAM delay cells              337.6        477.4
Port buffers                           88.2         101.4
Clock tree buffers                     213.5        189.5
Other cells of synthesis               4,314.3      4,509.0
Total                                  12,627.7     13,215.7
=====================================  ===========  ===========

4. Not checked
==============

The hold pairing was made on f04, not on this layout. The SRAM input delay
cells were already within 3.6 um of their pins on f04, so placing the hold
cells of the SRAM inputs at the pins needed no change, and the 592 hold
buffers that fed delay cells there were not merged into larger delay cells.
f05 ran at 2 threads where f01 to f04 ran at 4, so its figures repeat at
``THREADS=2`` only.
