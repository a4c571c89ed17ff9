===========================================================
r32: release run of the record buffer counted by record
===========================================================

1. Runs
=======

The RTL of commit 2d4e391 holds the record buffer counted by record (run
record *d02: record buffer counted by record*) beside the four mends of run
record *d01: four RTL defects of release 1.4 and their mends*. It was laid out
and signed off as follows.

======  ==========================================================  ==========
Run     What ran                                                    Commit
======  ==========================================================  ==========
r32     the make run below from a clean checkout with an            2552e04
        empty build folder, 05:07 to 08:39
r32b    the B ECO, B's views and sign-off, and C, from a clean      dee59cc
        checkout whose build/jtb is a copy of r32's (cp -a)
======  ==========================================================  ==========

The make run of r32 and the steps of r32b were:

::

  make signoff THREADS=3 CPUS=0-11 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record
  make eco databases-bc THREADS=3 CPUS=12-14
  make stepping-b THREADS=3 CPUS=12-14 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

A first start of r32 at commit 6f058b6 was stopped after five minutes,
because its main bench held 13 runs and the sign-off command takes twelve:

::

  FAIL  design       13 of 14 items passed, 5 s
          fail bench/runs: 14 runs (at most 12)

The runs ``record_rows`` and ``record_rate`` moved to the extra bench of the
sign-off configurations (commit 4502711). The stage figures of the builds are
rows of ``runs/runs.csv``, the B row with the ECO's own final timing.
``runs/tables/signoff_r32.csv`` holds the figures that the sign-off command
wrote with ``--record``, those of A and the grade from r32 and those of B from
r32b.

2. A and the fast grade
=======================

A's placement, tree and route equal those of the trial layout d02f at four
threads, figure for figure. Its route stage met the two rectangle-only markers
on M7 of that trial and routed both far SRAM clock nets again, which cleared
them (commit 2dcdd71):

::

  route: 2 routing violations, 2 nets routed again

==========================  ==============  ==============  ==============
Figure (flow's own timer)   A, r31          A, r32          grade, r32
==========================  ==============  ==============  ==============
Cell area at 3_place        12,243.6 um2    12,663.7 um2    12,960.9 um2
Cell area at 4_cts          12,698.4 um2    13,155.8 um2    13,558.3 um2
Cell area at 6_final        12,747.1 um2    13,224.7 um2    13,912.7 um2
Setup at 6_final            +18.4 ps        +27.0 ps        +9.1 ps
Hold at 6_final             +10.4 ps        +10.1 ps        +2.3 ps
Placed cells                101,132         107,439         108,227
==========================  ==============  ==============  ==============

A's sign-off ended as below. Every check that judges the layout passed: setup
+29.2 ps at SS, hold +10.1 ps at FF, 127.2 mW, 1.19% IR drop. Its own target,
scan, reset-state and spare checks and the read-back of its views passed, with
a clock insertion of 338.9 ps and 60.5 ps of skew. The bench, coverage, mutant
and gate-level checks are open on the bursts run's two deepest parts, the
coverage and mutant checks also on the extra bench run ``record_rate``, and
the goals check on the cell area.

::

  SIGNOFF OPEN jtb (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals

The grade's sign-off ended as below. Every check that judges its timing and
layout passed: setup +6.8 ps, hold +2.3 ps with its 10 ps of uncertainty,
142.9 mW, 1.33% IR drop. The RTL check failed:

::

  FAIL  rtl          4 of 6 items passed, 4508 s
          fail registers: 95 of 16596 registers' next states differ from the RTL: stat_error_flag, stat_error_flags, u_depth.token_depth[13], ...
  SIGNOFF FAIL jtb_fast (not signed off): 23 passed; failed: rtl; open: bench, coverage, mutants, gatesim, goals

The check pairs registers one to one. Its notes give 47 RTL registers of
constant bits without a partner (``u_tape.u_record.landing_word[508]`` and
more) and 10 registers of the final netlist without one
(``u_grammar.stat_error_flag[0]`` to ``[9]``), and the 95 next states that
read as different lie behind them. ``make equiv-final BUILD=build/jtb_fast``,
added for this, proved the same final netlist equivalent to the RTL with
registers free and ``scan_en`` at 0 (``Verdict: EQUIVALENT (exit 0)``), so
``signoff/pending`` now holds the check open as a limit of the command. A's
final netlist passed the same check. The grade's own checks passed but for
the clock insertion, which reads 361.7 ps against the 350 ps cap, with 77.0 ps
of skew, where release run r31 read 331.1 ps.

3. B
====

In r32 the B ECO stopped on its final check, with the sign-off extraction:

::

  Error: jtb_b.tcl, 488 eco: the B database misses the B limits: 3 pins over 100 ps transition

The three pins are the net of ``u_bracket.ev_lane_count[192]``, whose QN
drives ``rebuffer298254`` and a buffer of the ECO at 104.4 ps. Rounds 3 to 5
each split the far load of that net again with a new buffer halfway to it,
because a register is never upsized, and the register's own pin stayed over
the limit (105.5, 104.9 and 104.4 ps after rounds 3, 4 and 5). Commit dee59cc
gives a register whose net is still over after an earlier split a buffer
beside it that takes every load. Run r32b ran the ECO with it on r32's A: the
copied A build was taken as built, because no input of A differs between the
two commits, and round 4 cleared the net. B changes 1,508 of 108,911 placed
cells (1.38%).

B's sign-off (``make stepping-b`` in r32b) ended as below, with setup +30.2 ps
at SS, hold +5.1 ps at FF with B's 10 ps of uncertainty, 127.3 mW, 1.19% IR
drop and 1.38% of cells changed. Its cell area is 13,333 um2, 107.9 um2 above
A. Its own target, scan, reset-state and spare checks and the read-back of its
views passed, with a clock insertion of 339.0 ps and 60.6 ps of skew.

::

  SIGNOFF OPEN jtb_b (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals

4. C
====

C was not built. On r32b's B the contained route of C ended, and its final
check stopped:

::

  Error: c_final.tcl, 131 eco: the C database misses the B limits: 4 pins over 100 ps transition

The four pins are on two nets of the change: ``spare_c1_1_0_aoi22/Y`` to
``spare_c1_1_1_nand2/A`` at 119.3 ps, and ``_089237_/Y`` to
``spare_c0_0_1_buf/A`` at 114.8 ps. The mapping of C's gates to spares keeps
the cheapest placement by its load estimate, and that estimate left both nets
unbuffered. No change of the mapping was tried in this run.

5. Not run
==========

``signoff run --release`` was not run, since no configuration passes. The
whole sign-off of B and of C did not run in the clean make run of r32 itself.
There the stepping of C started the B ECO again as its prerequisite, and that
session was stopped, because it repeated the stopped ECO of the same commit on
the same database. The B ECO of r32b and C's build ran at three threads on
CPUs 12 to 14 beside r32's sign-off runs.
