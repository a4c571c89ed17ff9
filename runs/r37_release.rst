===========================================================
r37: clock tree and grade closure, release run of the mends
===========================================================

1. Clock tree of A
==================

Release run r36 laid out the RTL with the second insert port and missed the
clock caps of A: 388.2 ps of insertion and 88.5 ps of skew after routing,
against 350 ps and 80 ps. The tree stage's own timer read the same picture
on that database, rebuilt at commit 2ebb0da (trial t37a):

::

  389.8  u_tape.g_bank[5].u_bank.u_macro/rclk
  378.8  u_tape.g_bank[5].u_buffer.entry_fresh[1]$_DFF_P_/CLK
  377.6  u_tape.g_staging_row[1].g_staging_word[3].word[54]$_DFF_P_/CLK
  306.7  u_tape.g_bank[3].u_bank.u_macro/rclk       (earliest)

The trace of the latest pins showed three causes:

* The builder puts its root buffer (``clkbuf_0_clk``) on the port's net, 1.8
  um from the first trunk buffer at the pin. That stage, 22.8 ps, delays
  every sink.
* A did not run the late-sink step that the fast grade runs (run record
  *f15: the grade's late clock sinks*), so the completion buffers' gates and
  the far tape banks' read clocks kept their builder sizes.
* The builder hangs gates of 60 to 130 flops at the level of single flops
  and then adds a buffer level behind them. The staging word gate of row 1
  reached its clock pin at 249.6 ps and its 64 flops 40 um either side of
  its root buffer at up to 357.5 ps, after every cell on the path had been
  sized to its largest size.

The tree stage (``flow/cts.tcl``, ``flow/settings.tcl``) now takes the root
buffer at the port out, runs the late-sink step in A with a bound of 335 ps
and the SRAM clock pins counted as sinks, and moves a clock gate whose sinks
stay late onto the input net of the buffer that drives it. The gate step
takes the latest gates first, at most two onto one net, and only where the
gate's earliest sink then stays 10 ps clear of the earliest sink of the tree;
it returns the gates of a net whose pins then switch slower than 80 ps. A
first version without the per-net limit moved 32 gates, put 35 loads on one
leaf net (86.7 ps at its pins) and left the end FIFO gates at 379.1 ps.

Splitting the slow net above the staging gate (4.1 ps gained), splitting its
root net and moving the halves (worse at the near half), removing its root
buffer (its leaves then switch at 90 ps), and sizing up the east half of the
H-tree (360.0 ps, worse) were tried on the tree stage's database and not
taken.

The table gives the tree stage's own timer on A, over the 16,275 flop and
SRAM clock pins of ``clk`` (trials t37a to t37e), and the own clock check on
the routed layout of the last trial.

================================  ========  =========  =========  ==========
Figure (ps, SS)                   t37a      t37b       t37e       t37e routed
================================  ========  =========  =========  ==========
Root buffer at the port           kept      removed    removed
Late-sink step                    none      335 ps     335 ps
Gates moved up                    0         0          5
Latest pin                        389.8     357.5      346.3      342.3
Earliest pin                      306.7     290.6      290.6      278.6
Mean                              344.2     326.6      326.5      316.2
Setup after the stage's repair    -1.3      +19.8      +15.5
================================  ========  =========  =========  ==========

The routed trial read 342.3 ps with 63.7 ps of skew, and B on it 341.6 ps
with 63.1 ps, both within the caps. Its cell area is 14,266.3 um2, 20.9 um2
more than r36. Its sign-off run, without ``--record``, passed every check
that judges the layout and the constraints, and failed only ``record``, whose
figures had not been recorded.

2. Fast grade
=============

The grade of r36 missed setup by 8.5 ps in the flow and filled 55.2% of its
core against the 54% cap. On the RTL of this release the grade's own stages
read:

* Placement ended at -233.6 ps although its repair had met setup. The
  legalization that follows moved 300 cells of the repair more than 10 um,
  up to 109.2 um: rebuffer and remap inverters of the tape ready cone, placed
  by the repair at x = 146 to 172 um, went to the cone's fenced region at x =
  245 um.
* After the tree, 14 enables of the tape write gates failed by up to 199 ps,
  and the first pass of the tree stage's repair sized 23,122 cells for them,
  +436.7 um2 of the stage's +550.9 um2.
* Global route again sized 25,294 cells for ten failing endpoints.

The grade now repairs placement once more on the legal placement
(``place_repair_after_legalize``), and its tree and route stages repair setup
with the moves unbuffer, swap, remap, clone, VT swap and buffer, without
sizing (``cts_setup_moves``, ``route_setup_moves``, ``flow/fast/settings.tcl``).
Each trial below started from the grade's own synthesis.

=================================  ==============  ==============  ==============
Figure                             Root removed    + placement     + no sizing
=================================  ==============  ==============  ==============
Placement setup (ps)               -233.6          +34.3           +34.3
Tree stage repair (um2)            +550.9          +436.7          +123.9
Routed cell area (um2)             15,125.1        14,931.8        14,859.7
Routed utilization                 55.0%           54.5%           54.4%
Routed setup, flow (ps)            +24.5           +22.1           +11.2
=================================  ==============  ==============  ==============

The first trial's final layout read 336.3 ps of insertion and 73.5 ps of
skew, and 55.1% utilization, the only own target that it missed. The route
stage adds most of the remaining area as hold buffers (2,248 and 1,065 in its
two hold passes, and 435 for the margin against coupling). The recovery after
routing gave back nothing: at a margin of 5 ps, and at 10 ps in a trial, it
sized the grade 1.8% smaller and left two endpoints failing, and the router
took it back whole.
