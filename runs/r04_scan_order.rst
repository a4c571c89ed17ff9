=====================================
r04: scan order and hold cells
=====================================

1. Cause
========

In run r01 hold repair placed 14,216 buffers, and 7,818 of them drove an SI pin
directly; most of the others stood in chains of such buffers. The chains were
stitched by location alone, so consecutive flops often sat on different clock
branches: one behind a clock gate, the next on the free clock or behind another
gate. The skew between such branches at FF exceeds the clock-to-QN delay less
the SI hold time, so each such hop got hold cells.

2. Fix
======

``flow/scan_stitch.tcl`` now orders the flops of each half strip by clock
branch (the net at their clock pin before the tree is built), and by location
within a branch. Chain lengths and ends stay as they were. The run below took
the global placement stage on from the floorplan of r01, with the
``scan_stitch.tcl`` of commit 9982064 and everything else of commit 46eee0f
(row r04 of ``runs.csv``).

The table compares the two runs after routing. A trial with the hold margin of
the tree stage lowered from 10 to 0 ps, on the r01 placement, is given too.

==========================================  ========  ===============  ========
Run                                         Cells     Hold WNS (ps)    WNS (ps)
==========================================  ========  ===============  ========
r01, chains by location                     109,745   +7.1             +39.3
r01 placement, tree hold margin 0 ps        108,103   +6.1             +46.2
r04, chains by clock branch and location    102,753   +9.3             +45.5
==========================================  ========  ===============  ========

The hold margin stays at 10 ps.

3. Open
=======

The design still holds more cells than the limit of 100,000 that sign-off
reads. Synthesis gives 73,517 cells, and the repair of slew and load at
global placement adds about 18,000 buffers and inverters (2,765 BUFx3 and
5,120 INVx1 among them), before any clock or hold cell. The r04 run did not
go on to fill and GDS, and the scan chains have not been shifted in
simulation.
