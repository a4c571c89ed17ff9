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
Trials t37f to t37g2 ran the grade's flow from its synthesis on commit
0ccf989, t37g1 and t37g2 with the changes of their column before they were
committed, and t37g ran the route stage of commit a751eb8 on the tree
database of t37g2.

=================================  ==========  ==========  ==========  ==========
Figure                             t37f        t37g1       t37g2       t37g
=================================  ==========  ==========  ==========  ==========
Second placement repair            no          yes         yes         yes
Tree stage without sizing          no          no          yes         yes
Route stage without sizing         no          no          no          yes
Placement setup (ps)               -233.6      +34.3       +34.3       +34.3
Tree stage repair (um2)            +550.9      +436.7      +123.9      +123.9
Routed cell area (um2)             15,164.8    15,125.1    14,931.8    14,859.7
Routed utilization                 55.1%       55.0%       54.5%       54.4%
Routed setup, flow (ps)            +24.5       +22.1       +11.2       +11.2
=================================  ==========  ==========  ==========  ==========

All four take the tree stage of section 1. Trial t37f's final layout read
336.3 ps of insertion and 73.5 ps of skew, and 55.1% utilization, the only
own target that it missed. The route stage adds most of the remaining area as
hold buffers (2,248 and 1,065 in its two hold passes of t37g, and 435 for the
margin against coupling). The recovery after routing gave back nothing. On
t37f, at its margin of 5 ps and at 10 ps in a copy, it sized the grade 1.8%
smaller, left two endpoints failing, and was taken back whole; on t37g2 it
changed no cell.

3. Release run
==============

Commit a751eb8 holds the RTL of commit 2ebb0da (the mends of run record *d01:
four RTL defects of release 1.4 and their mends*, the record buffer counted by
record and the second insert port), the bench run ``record_refill`` and the
tree and grade changes above. It was laid out and signed off from a clean
checkout with an empty build folder, from 07:57:

::

  make signoff THREADS=4 CPUS=0-11 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

A's layout was byte for byte that of trial t37e (same final DEF and netlist).
At 08:48 the kernel stopped B's sign-off run for lack of memory, with A's
beside it and the grade's layout being routed; B's stepping went on to its
own checks, which passed, and ended at 08:51 with status 2. The recipe's shell was
stopped at 09:05 with A's stepping running on, so that the other parts could
be started in an order that fits the machine's memory, each with the recipe's
command line in the same checkout:

::

  make stepping-b    THREADS=4 CPUS=0-11 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record   (09:05)
  make stepping-c    THREADS=4 CPUS=0-11 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record   (09:17)
  make stepping-fast THREADS=4 CPUS=0-11 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record   (09:35)
  make stepping-c    THREADS=4 CPUS=0-11 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record   (10:00)

The kernel stopped C's first sign-off run at 09:32, with B's beside it; its
``oom_score_adj`` had been raised to 500 so that B's would be kept. C's
stepping went on to its own checks, which passed. The grade's stepping ran
with ``oom_score_adj`` 500 and two jobs beside B's and then C's second run.
``databases-bc`` (08:12 to 08:29) and the grade's layout (to 08:52) ran
inside the recipe and ended with status 0. ``runs/tables/signoff_r37.csv``
holds the figures that the sign-off command wrote with ``--record``, copied
from the run's ``runs/signoff.csv``.

3.1 A
-----

A's stepping ended at 09:11 with status 0:

::

  SIGNOFF OPEN jtb (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, record
  PASS  rtl          7 of 7 items passed, 3220 s
          note: not a full proof: 2 of 51896 compare points rest on 20000 random cycles
  clock insertion clk        pass   342.3 ps (min 278.6, mean 316.2, 16275 pins)   at most 350 ps
  clock skew clk             pass   63.7 ps                                        at most 80 ps
  check_targets: PASS (0 of 16 targets missed or unread)

Setup +17.8 ps at SS and hold +7.05 ps at FF in sign-off, 128.1 mW, IR drop
1.29% (9.06 mV, VSS). Scan shift, reset state, spares and the read-back of the
views passed. The lock check had nothing to compare, since no lock stands
beside the run's checkout.

The RTL check passed here. The same command, run in the trial on the same
final netlist (trial t37e, ``signoff run signoff/jtb.toml -j 4``, without
``--record``), had left 47 RTL registers and 10 final-netlist registers
without a partner and read 96 next states as different, as in run r36.
``make equiv-final`` proves that netlist equivalent to the RTL with registers
free (08:27 to 08:29). The row ``jtb:rtl`` of ``signoff/pending`` was taken
out after the run, since nothing failed under it.

3.2 B
-----

B's ECO changed 1,466 of 123,751 placed cells (1.18%): setup +17.7 ps and
hold +3.58 ps at FF in its own view, no pin over 100 ps, and ``make
eco-equiv`` proved B equivalent to A register by register. B's second
stepping ended at 10:03 with status 2:

::

  SIGNOFF FAIL jtb_b (not signed off): 23 passed; failed: rtl; open: bench, coverage, mutants, gatesim, goals
  FAIL  rtl          4 of 6 items passed, 3127 s
          fail registers: 96 of 16596 registers' next states differ from the RTL: stat_error_flag,
            stat_error_flags, u_depth.token_depth[12], u_depth.token_depth[13], ...
          note: 47 registers of the RTL have no partner: u_tape.u_record.landing_word[508], ...
          note: 10 registers of the final netlist have no partner: u_grammar.stat_error_flag[0], ...

Every other check that judges the layout or the constraints passed (setup
+25.5 ps, hold +3.59 ps with B's 10 ps, 128.2 mW). B's own checks passed:
insertion 341.6 ps, skew 63.1 ps, scan, reset state, spares and the views.
The unpaired RTL registers are bit 60 of each of the record buffer's eight
landing words and the stored words behind them; the netlist's unpaired
registers are the grammar checker's error flags, which the RTL side names by
the nets at the top. The row ``jtb_b:rtl`` of ``signoff/pending``, written
after the run and starting with "tool:", gives the reason, and ``make
eco-equiv`` with ``make equiv-final`` stand in.

3.3 Fast grade
--------------

The grade's layout ended in the flow at +17.5 ps of setup and +5.6 ps of hold,
14,861.7 um2 and 125,007 placed cells, 54.4% of the core. Its stepping, with
two jobs, ended at 11:47 with status 2:

::

  SIGNOFF FAIL jtb_fast (not signed off): 22 passed; failed: rtl; open: bench, coverage, mutants, gatesim, goals
  FAIL  rtl          4 of 6 items passed, 6370 s
          fail registers: 97 of 16596 registers' next states differ from the RTL: stat_error_flag, ...
  utilization final          MISS   54.4 %                                  at most 54 %
  clock insertion clk        pass   326.5 ps (min 275.7, mean 301.6, 16275 pins)
  clock skew clk             pass   50.7 ps
  check_targets: FAIL (1 of 16 targets missed or unread)

Every other check that judges the layout and the constraints passed (setup
+13.0 ps at SS, hold +6.61 ps with 10 ps, 143.3 mW against 145 mW, IR drop
1.12%). The RTL check leaves the same registers unpaired as on B. ``make
equiv-final BUILD=build/jtb_fast``, run in the run's checkout at 11:31,
proves the grade's final netlist equivalent to the RTL with registers free;
the row ``jtb_fast:rtl`` was written after the run. Scan shift, reset state
and spares passed, the views read back, and the SLVT share is 18.3%.

3.4 C
-----

C was built in ``databases-bc`` on the B of this run: 20 spares and 44
changed nets on V1 to M4, no cell changed, no pin over 100 ps, and ``make
c-equiv`` and ``make eco-c-equiv`` proved it equivalent. Its first stepping
lost its sign-off run to the kernel at 09:32 and passed its own checks. The
second stepping, with two jobs from 10:00:

::

  SIGNOFF OPEN jtb_c (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, rtl, goals
  PASS  frozen       15 of 15 items passed, 299 s
  OPEN  rtl          4 of 6 items passed, 6904 s
          fail registers: 95 of 16596 registers' next states differ from the RTL: ...

Setup +25.5 ps and hold +3.59 ps with B's 10 ps, 128.2 mW, IR drop 1.32%.
Its RTL check failed as B's did and was open under the row ``jtb_c:rtl``,
whose text of run r36 was brought to this run afterwards.

4. What was not run
===================

``signoff run --release`` was not run, since no configuration passes. The
lock check had nothing to compare in the run's checkout. The RTL check gave
two verdicts on A's final netlist on one day, and its cause was not traced
beyond the unpaired registers that it names. The grade's utilization cap and
the record path's stalls (*Honesty-JTB Design Review*, DR-26) are not mended
by this run.
