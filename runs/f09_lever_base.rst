=====================================================
f09: the hold multiplexer lever on the grade's base
=====================================================

1. Cause
========

Record f08 compared the hold multiplexer lever with run f08b, the parent of
the lever commits, which carried the region change of commit 676181f. Commit
c9e7165 took that change back, so the grade of today is the layout of run
f07, and the lever had not been built beside it at one commit. This run builds
the grade, the whole lever and the layout half of the lever at one commit.

2. Runs
=======

The three builds were made at commit 37b5e11 in an export of the commit, at
two threads, the grade and the whole lever on CPUs 11 to 14 side by side.
Their build folders are given below.

=====  ==================================================================  ===============
Run    Build                                                               Folder
=====  ==================================================================  ===============
f09    ``make fast``                                                       ``build/f09``
f10    ``make fast FAST_GATE_LEVER=1``, with its own synthesis             ``build/f10``
f11    ``FAST_GATE_LEVER=1`` from the synthesis output of f09 (``make      ``build/f11``
       -o build/f11/synth/jtb.v``), so that only the DC bar and the gate
       step act
=====  ==================================================================  ===============

The lever's hold multiplexers are made by synthesis, so the whole lever
cannot be laid out from the grade's synthesis output. Runs f09 and f11 are
the one synthesis with two layouts, and run f10 is the lever as the make
variable builds it.

Run f09 gave the figures of run f07 at every stage, and its DEFs equal those
of the spread run ``base`` of run f13 byte for byte. Run f10 gave the
figures of run f08 at every stage. In the lever's placement the end FIFO
region lies at (142.9, 38.0) um and the lane decode region at (31.0, 62.1)
um, so the two do not overlap, and the region change of commit 676181f moved
nothing in run f08. Record f08 therefore measured the lever on the grade's
own base, and its comparison with f08b compared the lever with a grade whose
lane decode region had moved.

.. code-block:: text

   build/f10/logs/global_place.log
   end FIFO: 1344 cells, 490 um2, region 39.8 um square at (142.9, 38.0)
   lane decode: 32 class flops, 886 cells, 135 um2, region 20.8 um square at (31.0, 62.1)
   port cone: 326 cells, 57 um2, region 13.5 um square at (243.0, 68.0)

3. Results
==========

The table gives the flow's figures of each stage (``reports/*.metrics``).

====================  ==============  ==============  ==============
Figure                f09, grade      f10, lever      f11, layout half
====================  ==============  ==============  ==============
3_place setup         +45.4 ps        +47.0 ps        +43.2 ps
4_cts setup           +17.2 ps        +5.0 ps         +7.3 ps
4_cts hold            +2.6 ps         +4.0 ps         -2.7 ps
4_cts cells           98,920          100,999         98,285
4_cts area            13,234.5 um2    13,231.2 um2    13,137.8 um2
Global route setup    +16.8 ps        +5.0 ps         +16.0 ps
5_route setup         +23.2 ps        +5.9 ps         +27.1 ps
Overflow markers      399             212             360
6_final setup         +7.2 ps         +5.7 ps         +6.1 ps
6_final hold          +8.9 ps         +7.5 ps         +8.6 ps
6_final cells         102,989         105,024         102,268
6_final area          13,215.7 um2    13,551.8 um2    13,174.9 um2
====================  ==============  ==============  ==============

The worst setup path after the tree starts at ``m_tape_tready`` in all three
runs. In f09 and f11 it ends at the read enable of tape bank 7 (+17.16 and
+7.34 ps), with ``u_tape.u_drain.hold`` next (+26.02 and +27.50 ps). In f10
it ends at the held register ``u_tape.u_drain.t_last`` (+5.01 ps), with
``hold`` next at +5.98 ps, so the hold multiplexers move the critical end into
the held registers, as record f08 found.

The whole lever ends 1.5 ps of setup and 1.4 ps of hold below the grade, with
2,035 more cells and 336.1 um2 more area, 151.8 um2 over the goal of
13,400 um2. Its routed layout stays under the 15.5 ps of setup at which
recovery starts, so recovery gave back no area. The layout half ends 1.1 ps
of setup and 0.3 ps of hold below the grade with 40.8 um2 less area, and after
the tree it reads 9.9 ps less setup and misses hold by 2.7 ps, which the
route stage's repair mends. Small perturbations of the grade alone move its final setup over
18.7 ps and its final area over 679.1 um2, and its setup after the tree from
-17.0 to +19.1 ps (run record *f13: spread of the fast grade*). Both
differences from the grade lie inside that spread.

4. Verdict
==========

The lever is not taken. On the grade's base neither the whole lever nor its
layout half shows a gain that stands out of the grade's spread, and the one
build of the whole lever lands over the area goal, with its 33 held flops
taking a clock edge every cycle. The grade keeps its clock gates and builds
without ``FAST_GATE_LEVER``.

5. Not checked
==============

The sign-off command was not run on f10 or f11, and hold at FF after routing
was read only in the flow's view. The enable report of the port-fed gates
(``make fast-gates``) and the endpoint classes were not run on these builds.
The equivalence of the f10 netlist was not proved again. Record f08 proved
that of f08, whose figures f10 repeats.
