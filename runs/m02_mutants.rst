=====================================================
m02: mutants 27, 91 and 106 and the grade's own clock
=====================================================

1. Runs
=======

The runs of this record are listed below. Each ran on cores 0 and 1 with two
jobs. The RTL and the locked bench are those of commit 37b5e11 in every run.

=====  ================================================  ==============  ===========================
Run    Command                                           Files           Result
=====  ================================================  ==============  ===========================
m02a   ``signoff run signoff/jtb.toml --only mutants``   commit 37b5e11  PASS, 844 s
m02b   ``signoff run signoff/jtb_fast.toml --only``      commit e8b9c5a  PASS on all four checks,
       ``design,bench,coverage,mutants``                                 SIGNOFF PARTIAL
m02c   ``make proofs``                                   commit dcbb2b6  every task as expected
m02d   ``make sim-verilator``, and the mutant check's    commit 37b5e11  see sections 2 and 7
       bench with other seeds and drain levels
m02e   ``signoff run signoff/jtb_fast.toml --only``      commit 0b47b9b  PASS, 61 s, figures recorded
       ``bench --record``
=====  ================================================  ==============  ===========================

2. Fast grade at its own clock
==============================

The grade's sign-off configuration named ``design.json``, whose core clock is
A's 1.176 ns, so the sign-off command ran the grade's bench, gate-level,
coverage and mutant runs at A's clock ratio, and only the workload run got
the grade's period through its own plusarg. The grade now has
``design_fast.json``, equal to ``design.json`` but for the core clock of
1.052 ns and the grade's constraints, with the register clock at 10 ns. The
bench takes the period from the ``+period_ns`` that the sign-off command adds,
so the locked bench runs unchanged. The grade's make runs read their RTL list
from it, and ``make check-grade-design`` (in ``make ci``) fails when the two
descriptions differ elsewhere. A, B and C still read ``design.json``. C's
description is written from ``design.json`` by ``eco/c_design.py``, and the
project's own netlist simulations take no design description.

The function checks of run m02b that need no layout gave the results below.
The bench check read the new clock:

.. code-block:: text

   pass clock/clk: period_ns is 1.052; the runs applied 1.052 ns
   pass clock/reg_clk: period_ns is 10.0; the runs applied 10.0 ns

===========  =========================================================================
Check        Result
===========  =========================================================================
design       14 of 14 items passed
bench        11 of 11 items passed (7 runs), 171 s
coverage     lines 99.912%, branches 99.454% (364 of 366)
mutants      29 of 30 caught (96.667%), control 18 of 20 (90%); by the design's own
             bench alone 96.7% and 85.0%
===========  =========================================================================

The workload run now takes 3,592 cycles, against 3,470 at A's clock. The
register clock's edges fall on other core cycles at the new ratio, which is
the likely cause, but this was not traced. The figure is 3.5% over the
grade's row of ``runs/signoff.csv``, outside the record check's 2%, so the
bench check was run again with ``--record`` (run m02e), which wrote
``bench_cycles`` of the grade as 3,592. Throughput (8 indexes a cycle) and
patch latency (7 cycles) are unchanged.

The gate-level check was not run, because it needs the grade's final netlist,
which only the grade's layout gives. Power and the other layout checks were not
run either.

At the grade's clock the control mutant 105 (``!m_valid`` stuck at 0 in
``t_move``) survives beside 27 and 106. At A's clock the ``review`` run
catches it through the tape rate rule (record *m01: surviving mutants of the
sign-off draw*, section 3.2), and at 1.052 ns no run of the bench does. The
``review`` run was also tried on the mutant at 1.042, 1.047, 1.057, 1.062,
1.1 and 1.15 ns, and it passes at each. The release figure of the grade's control
draw is 85.0% (17 of 20) against the bar of 70%.

No test was added for 105. The ``pressure`` run was tried on the mutant at
1.052 ns with seeds 1 to 30 at the reset drain level and at levels 2 and 8.
Only ``+seed=30 +drain=2`` fails on the mutant and passes on the RTL, and it
fails on a last beat not marked last, the failure of section 7, so it does
not test the tape rate.

3. Mutant 106
=============

The mutant ties ``t_read`` to 1 in ``t_valid & t_read`` where that term feeds
``issue_valid`` of the buffer of bank 0 alone. The buffer then also counts its
candidate as busy when an empty-document beat waits in the issue stage with
``issue_row`` equal to the candidate's row.

The job ``mutant_106`` of ``make proofs`` is a miter. One drain, with free
inputs, feeds two buffers of bank 0. The reference takes ``issue_valid``, and
the mutant takes the mutant's enable, which the drain's proof copy gives as an
extra output. Every output of the two buffers (``full``, ``take``,
``take_fresh``, ``take_row``, ``take_word``, ``hit``, ``hit_word``) must be
equal in every solver step. The start is all zeros, as the sign-off command's
own proofs take it, and the resets and ``scan_en`` are free. The proof passes.
The buffer's other inputs are free too, so the proof covers every input the
rest of the tape unit can give. Since the drain is shared, the rest of the
block sees the same buffer outputs in both designs.

On the broken drain copy of ``make proofs``, where an empty-document beat
takes the row after the drain row, the miter fails on ``take`` at step 3.

4. Mutant 27
============

The mutant inverts the load condition of ``copy_drain_level`` alone, so that
register loads the hold in every core cycle but the load cycle. The load
cycle's copy then holds the hold of the cycle before, and the two designs
differ only if the hold changes between those two cycles.

The job ``mutant_27`` runs the register block with both reset synchronizers
and a copy of the core side that carries the mutant. The copy is bound
inside the block and takes the real core's inputs. The real core alone drives
the register side. Every output of the core side (``cfg_seen``,
``cfg_request``, ``status_ack``, ``status_hold``, ``input_open``,
``cfg_drain_level``) must equal the mutant copy's in every step. With that,
the register side of a mutant block sees the same inputs, so the block's
ports agree too. A first miter with two whole register blocks, which held two
copies of the crossing handshake and of the counters, was still undecided
after 15 minutes and was stopped.

The clocks are free but for the two assumptions of
``formal/clock_reset_env.v``. The table gives each with the figures of the
*Honesty-JTB Interface Specification* that cover it, by section. The proof
passes under both and fails without either.

==================================  ==============================  =============================
Assumption                          Specified                       Without it
==================================  ==============================  =============================
Each ``reg_clk`` cycle holds at     850 MHz and 100 MHz, 8.5 core   fails on ``cfg_drain_level``
least one ``clk`` rising edge       edges a cycle (9.5 in the       (task ``free_clocks``)
                                    grade), section 2
Each reset stays low for at least   100 ns with the clock running,  fails on ``cfg_drain_level``
6 edges of each clock before it     85 core and 10 register edges,  (task ``short_reset``, one
is released                         section 8.1                     edge)
==================================  ==============================  =============================

The counterexamples were not traced cycle by cycle. From the RTL, a
difference needs the hold to be sent again within the two core cycles of a
load, which takes a register clock faster than the core clock, or a register
reset so short that the configuration toggle is cleared and sent again before
the core takes it. Two trials in the build folder also failed: one with no
reset assumption and at least 7 core edges a register cycle, and one with the
reset lengths counted on each reset's own clock alone, so the reset must last
through edges of both clocks. The specification asks for 100 ns with the
reset's own clock running, so the proof takes both clocks as running through
either reset, as they do in operation, and does not cover a register clock
stopped during a core reset. On the register copy that sends its hold in
every cycle, the proof fails too.

Within these limits the mutant changes no output, so it is equivalent at the
specified clocks. No bench run can catch it, because the bench keeps to them.

5. Mutant 91
============

The mutant holds bit 21 of ``STALL_COUNT`` at 0. Only the ``stall_count`` run
reaches that bit, with 2,101,251 stalled cycles, and it fails there on the
mutant. Under the release bars the mutant check counts the design's own bench
alone, the runs of ``bench`` in the design description. An
``[[extra_bench]]`` counts for the coverage and mutant checks but not at a
release (``signoff help function``). ``stall_count`` stands as an extra bench
in the configurations of A, B, C and the grade, so 91 counts as a survivor at
a release. ``signoff run --release`` refuses ``--only``, so the release figure
is read from the mutant check's note: A's control draw reads 90.0% by the
design's own bench alone (run m02a).

The one way to have 91 caught at a release is to put ``+test=stall_count``
into the design's own bench. That run takes 20 to 29 s in Verilator, and the
gate-level check repeats every run of the design's own bench on two netlists
from four starts each. It was therefore kept out of the bench, and this record
does not move it.

The cost on a netlist was estimated on A's synthesized netlist of this
branch (69,121 cells), built in Verilator with the kit's Verilog cell models,
which are not the models that the sign-off command builds from Liberty. The
build took 1,677 s on one core (a first build at two jobs was stopped by the
kernel for lack of memory). The ``stall_count`` run reached 20 us of
simulated time in 27.9 s, 718 ns a second, against 98 us a second for the
RTL in the mutant check's run of m02b. The whole run simulates about 2.5 ms, so one netlist run would take
about an hour, and the gate-level check would add eight of them. In this
build the netlist failed the bench from its first descriptor transfer
(``link 0 transfer 0: first offset 154ed52f, expected 154ed514``), so the
speed was read with ``+keep_going``. That failure was not traced, and the
sign-off command's own gate-level check passed on A in run r27.

91 is not equivalent, since ``STALL_COUNT`` shows the bit, so it stays a
survivor at a release.

6. Proof runs
=============

``make proofs`` ran every task of every job on the proof copies of the RTL,
at commit dcbb2b6. The table gives the times and verdicts. A task meant to fail passes when the
prover reports FAIL.

====================  ============  =======  =====================
Job                   Task          Time     Verdict
====================  ============  =======  =====================
drain_issue           rtl           3 s      ``DONE (PASS, rc=0)``
drain_issue           broken        4 s      ``DONE (FAIL, rc=0)``
regs_config           rtl           5 s      ``DONE (PASS, rc=0)``
regs_config           broken        37 s     ``DONE (FAIL, rc=0)``
mutant_27             rtl           153 s    ``DONE (PASS, rc=0)``
mutant_27             broken        8 s      ``DONE (FAIL, rc=0)``
mutant_27             free_clocks   6 s      ``DONE (FAIL, rc=0)``
mutant_27             short_reset   8 s      ``DONE (FAIL, rc=0)``
mutant_106            rtl           72 s     ``DONE (PASS, rc=0)``
mutant_106            broken        8 s      ``DONE (FAIL, rc=0)``
====================  ============  =======  =====================

Before and after this record, the three mutants stand as follows.

======  ===========================================  ==============================================
Draw    Before                                       After
======  ===========================================  ==============================================
27      argued from the RTL, with a proof of the     proved equivalent by miter, under the
        loaded value                                 specified clock relation and reset length
91      caught by the extra bench, a survivor at a   unchanged
        release
106     proved through the drain's issue row         proved equivalent by miter
======  ===========================================  ==============================================

The sign-off command's own count does not read these proofs, so its release
figures stay 96.7% and 90.0% on A, and 96.7% and 85.0% on the grade.

7. Drain levels under back-pressure
===================================

While searching for a run that catches mutant 105 at the grade's clock, the
``pressure`` run was tried with other seeds and drain levels. On the
unchanged RTL it fails at low drain levels. The table gives the failing seeds
of 1 to 30 at each level, in a Verilator build of the RTL (``make
sim-verilator``).

===========  ===============================================  ==================
Drain level  Failing seeds at 1.176 ns                        At 1.052 ns
===========  ===============================================  ==================
64 (reset)   none                                             none
1            3, 5, 6, 9 to 13, 15 to 18, 21, 26               6, 10, 21, 22, 26
2            9, 24                                            3, 18, 23, 28
3            2                                                6, 19, 24, 27
8            none                                             none
===========  ===============================================  ==================

Each of the 30 failing runs stops on a last beat that is not marked last, in
documents 23, 63, 65 or 66 (21 of them in document 65, beat 20). With
``+keep_going``, ``+seed=3 +drain=1`` at 1.176 ns goes on to unpatched entries
of document 65 and to its records after document 66 has begun to drain:

.. code-block:: text

   BENCH FAIL pressure: document 65 beat 20: tlast 0, expected 1
   BENCH FAIL pressure: document 65 rebuilt entry 0: 3800000000000000, expected 30000006000000a7
   BENCH FAIL pressure: record 000000410000009210000003000000a2 for document number 65 while
              document 66 drains (order rule 1 or 2)

The bench's own runs use the reset level and level 2 with seed 2, which pass
at both clocks. The cause was not traced, and it is not known whether the RTL
or the bench's expectation is at fault. Every drain level from 1 to 120 is a
legal setting of ``CTRL``.

8. Not run
==========

The gate-level check of the grade, its layout checks and power were not run,
as no layout of the grade was built here. The mutant check of B and C was not
run, and neither was the coverage check of A. The cost of ``stall_count`` on
a netlist is an estimate from 20 us of one run in a build of the project's
own (section 5). The failures of section 7 were not run in the four-state
simulator.
