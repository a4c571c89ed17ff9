=======================================
f02: SLVT on the failing cones
=======================================

1. Change
=========

A bars every SLVT cell outside the clock tree. The fast grade's settings take
``*_ASAP7_75t_SL`` off the list of cells not to use, and placement repair gets
``vt_swap`` among its setup moves (``place_setup_moves``, whose A value keeps
A's moves). The specification bounds SLVT at 32% of the cells, so the share
is read at each stage by ``make fast-endpoints``.

Two runs were made from the same RTL and settings but for the repair options.
Run f02a is commit 0d6ca3b. Run f02b added ``-few_cells`` to placement repair,
so that only cells of failing paths would be swapped, each move timed.

2. Results
==========

The table compares f02a with the first placement (run f01). Slacks, counts
and shares come from ``make fast-endpoints`` at SS with estimated wires,
cell area from ``reports/*.metrics``.

=============================  ===============  ===============  ===============  ===============
Figure                         f01, placed      f02a, placed     f01, tree        f02a, tree
=============================  ===============  ===============  ===============  ===============
Worst slack                    -103.07 ps       -4.54 ps         -101.34 ps       -28.84 ps
Failing endpoints              15               1                28               9
Clock-gate enables from ports  0                0                6, -77.10 ps     2, -7.06 ps
Other, from ports              14               1                22               7
Register classes               1                0                0                0
SLVT share of the cells        0 (tree only)    33.85%           0.88%            9.11%
Cell area                      12,435.1 um2     13,144.4 um2     13,907.1 um2     13,821.7 um2
=============================  ===============  ===============  ===============  ===============

SLVT took 98.5 ps at placement and 72.5 ps after the clock tree. Placement
repair swapped 32,078 cells and inserted 27,847 buffers, and the share of
33.85% at placement lies over the bound. The clock tree stage's repair sizes
every cell again for slack and area together, and took the share back to
9.11%.

Run f02b ended placement at -286.1 ps of worst slack and -7,016.7 ps of total
negative slack, with 12,182.5 um2 of cells: the few-cell moves reached far
less than the full repair, and the option was dropped.

The placement log of f02a counts 32,078 resized instances, every one a swap
of threshold voltage and none sized up or down (*Log excerpts of the tools by
run*, section 2).

3. Remaining
============

The failing endpoints after the tree are all still behind ``m_tape_tready``.
SLVT shortens the cells of the cone but not the 157 um between the pin and
the drain control, which run f03 takes on. The cell area after the tree is
420 um2 over the 13,400 um2 goal, before routing and spares.

4. Not checked
==============

Neither run was routed. The share was not bounded by the flow itself, only
read.
