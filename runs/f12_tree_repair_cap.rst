==================================================
f12: a cap on the clock tree stage's setup repair
==================================================

1. Cause
========

In the trial of run f06 the lane decode region of the grade moved 2.5 um to
the west, clear of the end FIFO region. Placement then ended at -20.7 ps, and
the setup repair of the clock tree stage buffered and sized the whole design.
The final layout ended at 13,966.0 um2, 566 um2 over the goal of 13,400 um2.
The repair spends most on a clock that misses by a few percent, so a placement
a little short can cost far more area than one that meets or one that misses
by much.

2. Fix
======

The clock tree stage counts the cells, buffers and inverters that its setup
repair adds and its change of cell area (``setup repair:`` in
``logs/cts.log``, ``setup_repair_buffers`` and ``setup_repair_area`` in
``reports/4_cts.metrics``). A grade may cap the cell area that this repair
reaches with ``cts_setup_area_limit``, which ``flow/cts.tcl`` gives to
``repair_timing -setup`` as ``-max_utilization``, the cap plus the macro and
tap area over the core area. The grade sets the cap to its area goal of
13,400 um2. A sets none, so its repair and its signed-off layout stay as they
are.

The cap is that of the repair's own choices. The hold, SRAM delay and slew
repairs that follow in the stage are not capped, and the route stage's repair
is not either.

3. Runs
=======

Each run was built at two threads on CPUs 11 to 14 in an export of its
commit. The move of run f06 is the spread run ``decode_clear``, which moves
the lane decode region by -2.541 um in x (``make fast-spread
SPREAD=decode_clear``). Runs f12c to f12e ran the clock tree stage alone from
the placed database of f12a or f09 (``make -o 3_place.odb``).

=====  ========  ====================================================================
Run    Commit    Build
=====  ========  ====================================================================
f12a   4d9b9b9   the region moved, no cap, to the final layout (``build/f12a``)
f12b   c3dde05   the region moved, cap 13,400 um2, to the final layout (``build/f12b``)
f12c   4d9b9b9   the region moved, cap 13,130 um2, clock tree stage only
f12d   4d9b9b9   the grade's own placement of f09, cap 13,130 um2, clock tree stage only
f12e   4d9b9b9   the grade's own placement of f09, cap 13,400 um2, clock tree stage only
=====  ========  ====================================================================

Runs f12c to f12e used the scripts of commit 4d9b9b9 with the cap of commit
c3dde05 added by hand at the value given. The clock tree DEF of f12b equals
that of the same trial at 13,400 um2 on the moved region, so the committed
cap acts as the trial did. Run f12b was stopped three times by the kernel for
lack of memory and made again from the stage that stopped. Run f12a gave the
figures of run f08b at every stage, and the placed databases of f12a, f12b
and f12c are equal.

4. Results
==========

4.1 The moved region
--------------------

The table gives the flow's figures of the three runs on the moved region.

===================================  ==============  ==============  ==============
Figure                               f12a, no cap    f12b, 13,400    f12c, 13,130
===================================  ==============  ==============  ==============
Setup repair, area before            12,519.9 um2    12,519.9 um2    12,519.9 um2
Setup repair, area after             13,478.6 um2    13,267.6 um2    12,991.2 um2
Buffers and inverters added          18,567          15,520          9,436
4_cts setup                          -10.5 ps        -2.3 ps         +3.6 ps
4_cts hold                           +5.0 ps         +5.5 ps         +3.2 ps
4_cts cells                          111,568         108,613         103,344
4_cts area                           13,729.1 um2    13,529.1 um2    13,265.6 um2
5_route setup                        +14.2 ps        +20.0 ps        not built
Overflow markers                     354             513
6_final setup                        +14.2 ps        +20.0 ps
6_final hold                         +8.8 ps         +8.6 ps
6_final cells                        115,307         112,590
6_final area                         13,966.0 um2    13,791.3 um2
===================================  ==============  ==============  ==============

The buffers and inverters are counted as the cells of those kinds that stand
after the repair and did not stand before it. Most are inverter pairs, so the
count lies below the repair's own count of inserted buffers, 19,466 in f12a.

.. code-block:: text

   build/f12b/logs/cts.log
   setup repair: cell area capped at 13400.0 um2, 50.678% of the core
   setup repair: 18074 cells added, 15520 of them buffers and inverters, cell area 12519.9 to 13267.6 um2

With the cap at the goal the repair stopped 211.0 um2 lower, the stage ended
8.2 ps of setup higher, and the final layout ended 174.7 um2 and 2,717 cells
below f12a. It is still 391.3 um2 over the goal, because the cap bounds the
tree stage's setup repair alone: the stage's hold and slew repairs added
261.5 um2 after it, and the route stage 262.2 um2. Recovery sized cells down
on the routed layout of f12b and took the change back, because it cost setup
slack, so it gave back nothing. In f12a routed setup stayed under the 15.5 ps
at which recovery starts.

4.2 The grade's own placement
-----------------------------

The table gives the clock tree stage of the grade itself with and without a
cap, from the placed database of run f09.

===================================  ==============  ==============  ==============
Figure                               f09, no cap     f12e, 13,400    f12d, 13,130
===================================  ==============  ==============  ==============
Setup repair, area after             12,967.7 um2    12,967.7 um2    13,009.5 um2
Buffers and inverters added          510             510             3,420
4_cts setup                          +17.2 ps        +17.2 ps        -79.5 ps
4_cts area                           13,234.5 um2    13,234.5 um2    13,294.8 um2
4_cts DEF against f09                                equal           differs
===================================  ==============  ==============  ==============

The count of f09 comes from its clock tree stage run again with the count at
commit 4d9b9b9, whose DEF equals that of f09.

A cap of 13,130 um2, the goal less about the 250 to 267 um2 that the rest of
the stage added in f12a and f09, served the moved region better (f12c). It
changed the grade's own repair, though, while that repair stayed 120.5 um2
under it: the repair added 3,420 buffers and inverters in place of 510, and
after the stage's later repairs a register path of the drain, from
``u_tape.u_drain.drain_row[2]`` to ``u_tape.u_drain.hold``, ran through a
chain of five HB1 delay cells and failed by 79.5 ps. The cap therefore stands
at the goal, where the grade's repair is unchanged.

The grade built whole at commit c649b86 (spread run ``base`` of run f13)
equals run f09 byte for byte in every DEF from the floorplan to the final
layout, so neither the cap nor the count changes the grade.

5. A's clock tree stage
=======================

A was built from the RTL to its clock tree stage at two threads on CPUs 13
and 14 with the scripts of commit 37b5e11 (``make cts BUILD=build/a_main``),
and again from the same synthesis output with those of commit c649b86, which
hold the region offsets, the count and the cap (``build/a_branch``). The
floorplan, global placement, spares, placement and clock tree DEFs of the two
builds are equal byte for byte. A's stage figures read the same, +31.0 ps of
setup and 12,651.0 um2 after the tree, and its setup repair added 85.5 um2.
B and C are made from A's databases and do not run these stages.

6. Not checked
==============

The cap was tried on this one moved region. In the spread runs of f13 the
repairs of decode_west and cone_south ended at 13,382.7 and 13,359.4 um2,
just under the cap, and those runs were not built without it, so whether the
cap acted there is not known. The
sign-off command was not run on f12a or f12b. A cap on the route stage's
repair was not tried.
