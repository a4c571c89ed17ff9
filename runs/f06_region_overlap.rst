=================================================
f06: overlapping regions and the legality check
=================================================

1. Cause
========

The first whole sign-off run on the layout of run f05 failed one item of its
placement check:

.. code-block:: text

   build/signoff-fast/report (first run, layout of f05)
   FAIL  placement    3 of 4 items passed, 197 s
           fail legal: check_placement: region placement (1): load_slew382297

``load_slew382297`` is an ``HB1xp67`` slew buffer that joined the group of the
lane decode region and stands at (117.342, 47.520) um. In the grade the end
FIFO region lies at (116.7, 45.1) um, 63 um west of A's (180.1, 45.0) um,
because the FIFO follows its readers, and the lane decode region, 20.5 um
square at (98.7, 31.0) um, overlaps it by 2.54 um in x and 6.47 um in y. The
buffer stands inside that overlap. The flow's own legality checks pass it,
and sign-off's check fails a cell of one region that stands on the rows of
another. A's regions do not overlap.

2. Trial: regions kept apart
============================

Commit 676181f moved a region that would overlap an earlier one clear of it,
along the axis of the smaller overlap. A's floorplan, global placement,
spares and placement databases, rebuilt with these scripts at ``-threads 3``
from A's netlist of run r25, were equal to those of r25 but for the header
lines. In the grade the lane decode region moved to (96.1, 31.0) um. The
build (``make fast THREADS=2 CPUS=0-1``) then went far from run f05:

===================  ==============  ==============
Figure               f05             f06 trial
===================  ==============  ==============
Placement slack      +45.4 ps        -20.7 ps
Tree stage slack     +17.2 ps        -10.5 ps
Tree stage cells     98,920          111,568
Final cell area      13,215.7 um2    13,966.0 um2
Final setup slack    +7.2 ps         +14.2 ps
===================  ==============  ==============

Detailed placement lost 45.6 ps against the placement repair's own +24.9
ps, the tree stage's setup repair inserted 19,466 buffers and resized 68,270
cells, and recovery then sized nothing down. The cell area went 566 um2 over
the goal, so the change was taken back (commit c9e7165).

3. Fix
======

The layout of run f05 is kept and the one cell is mended after routing. With
``separate_region_cells`` set (the grade; A leaves it at 0), the hold stage
moves each cell of a region that overlaps another region's box just clear of
that box, inside its own region, legalizes it with every other cell locked,
and routes its nets again through the flow's ``repair_and_reroute``. Run f07
is that build.

4. Not checked
==============

The first whole sign-off run went on while the f06 trial rebuilt the layout
in the same folder, so its checks that read the build folder after 17:18
(the GDS in particular) did not see the layout of f05 alone. Its results are
used only to find other failures, and the sign-off of record is that of run
f07.
