==================================
f13: spread of the fast grade
==================================

1. Cause
========

The layout of the grade moved far on one small change in run f06, and the
lever of record f08 was judged against a single build. This run measures how
far the grade's figures move on small perturbations of its inputs, so that a
difference between two builds can be read against it. The flow's post-route
repair sessions are about to change, so each perturbed layout is one make
command and the table is generated from the builds.

2. Runs
=======

Each spread run is ``make fast-spread SPREAD=NAME``, from synthesis to the
final layout under ``build/spread_NAME`` at two threads (``threads1`` at one)
on CPUs 11 and 12, with the perturbations of ``flow/fast/spread.tcl``. ``make
fast-spread-table`` writes the table of section 3 to
``runs/tables/fast_spread.txt`` from the builds' stage files.

=============  ==========  ====================================================
Run            Commit      Perturbation
=============  ==========  ====================================================
base           c649b86     none, the grade as it is
threads1       cf1b61d     one thread in place of two
decode_west    c649b86     lane decode region 1 um west
fifo_east      c649b86     end FIFO region 1 um east
cone_south     c649b86     tape ready cone region (``port_cone``) 1 um south
cone_west      9d98d3f     tape ready cone region 1 um west
density_low    c649b86     placement density 0.60 in place of 0.62
=============  ==========  ====================================================

The builds carry the cap on the tree stage's setup repair of run record
*f12: a cap on the clock tree stage's setup repair*. Builds that a lack of
memory stopped part way were run again from the stage that stopped, with
``make`` taking up from its stamps.

3. Results
==========

The table gives the flow's own figures, not sign-off's, from
``reports/4_cts.metrics`` and ``reports/6_final.metrics``: the worst setup and
hold slack that the flow reads at the end of each stage, the cell area and
cells, and the buffers and inverters that the tree stage's setup repair
added.

===========  ==========  =========  ===========  ============  ==========  ==========  ============  ==========
Run          Tree setup  Tree       Tree repair  Tree area     Final       Final hold  Final area    Final
             (ps)        repair     area (um2)   (um2)         setup (ps)  (ps)        (um2)         cells
                         buffers
===========  ==========  =========  ===========  ============  ==========  ==========  ============  ==========
base         +17.2       510        434.5        13,234.5      +7.2        +8.9        13,215.7      102,989
threads1     +17.2       510        434.5        13,234.5      +7.2        +8.9        13,215.7      102,989
decode_west  +19.1       17,727     871.1        13,640.6      +25.9       +7.2        13,894.8      115,242
fifo_east    +18.3       617        457.0        13,246.1      +23.9       +8.2        13,459.0      102,499
cone_south   -17.0       19,617     857.6        13,660.8      stopped     stopped     stopped       stopped
cone_west    +14.8       444        400.0        13,228.3      +21.3       +8.2        13,480.3      102,337
density_low  -9.0        225        336.0        13,222.1      +9.5        +6.1        13,521.7      103,332
Span         36.1        19,392     535.1        438.7         18.7        2.8         679.1         12,905
===========  ==========  =========  ===========  ============  ==========  ==========  ============  ==========

Run cone_south stopped in the route stage, so its last figures are those of
the tree stage, and the span of the final columns is that of the other runs.
Placement ended at +45.4 ps in base, between +24.4 and +46.5 ps in the region
moves, and at -150.9 ps in density_low, whose worst endpoints were the enables
of ``clockgate$_171`` to ``_173`` under ideal clocks.

Runs ``threads1`` and ``base`` are equal byte for byte in the netlist and in
every DEF, as are the two builds at three threads of run record *f14: the
grade at three threads*, so the thread count is no perturbation of this flow.
Run ``base`` equals run f09 byte for byte.

4. Causes of the spread
=======================

The figures move through three steps of the flow.

Tree stage repair. After the tree every run starts the setup repair short at a
clock gate enable, by 9 to 67 ps and in density_low by 391 ps. Sizing then
leaves one endpoint short of the repair's aim, the enable of a write gate of
the tape writer (``u_tape.g_write[1]`` or ``[2]``) or of the input skid
buffer's gate, or none in density_low. The repair's buffering pass that
follows was kept in decode_west and cone_south, where it added 16,863 and
18,615 buffers, about 2% of the design's area, and moved the repair's own
worst slack by +3.4 and -7.9 ps. It was taken back in base, fifo_east and
cone_west, whose repairs added 444 to 617 buffers, and in density_low, whose
repair added 225. The repairs of decode_west and cone_south ended at 13,382.7
and 13,359.4 um2, just under the cap of 13,400 um2, and cone_south ended the
tree stage 17.0 ps short.

Recovery. Recovery on the routed layout sizes cells down and takes its whole
change back where it costs setup slack. In decode_west, fifo_east and
cone_west it would have saved 1.5%, 1.8% and 2.1% of the area and lost 1.1,
0.8 and under 0.05 ps of total slack, so all three kept their routed area. In
base it kept its change and gave back 252.1 um2. The tree stages of base and
fifo_east ended 11.6 um2 apart, and recovery makes 243.3 um2 of the final
difference between them.

Route. In cone_south detailed routing left two violations, and the route
stage stops on any, so that run has no final layout.

The worst setup path after the tree starts at ``m_tape_tready`` in every run
and ends at a tape bank read enable or at the drain's ``hold`` register. From
global placement to placement half the cells of the design move 0.38 um or
less in every run, and the drain's ``hold`` register stands within 2.5 um in x
and 1.7 um in y across the runs.

5. The tape ready cone
======================

A fixed placement of the drain's read enable cone beside the east pins was
not tried, because the spread does not come from the cone alone. Moves of
the lane decode and end FIFO regions, far from the cone, moved the final area
as much as the moves of the cone's own region (13,894.8 and 13,459.0 um2
against 13,480.3 um2 and an open route), and in every run the figures move at
the tree stage's buffering pass and at recovery. A placement of the cone made
by rule in place of global placement was not built, so whether it would
narrow the spread is not known.

6. Not checked
==============

The sign-off command was not run on any spread run, and hold at FF was read
only in the flow's view. Each perturbation was built once, so the table gives
one draw of each. Moves of other regions, other densities and other thread
counts than those listed were not built.
