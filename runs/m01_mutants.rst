===========================================
m01: surviving mutants of the sign-off draw
===========================================

1. Run
======

The sign-off mutation check drew 30 mutants over all modules and 20 more in
control logic. Its first run, on the RTL before commit 1e3afd1, left eight
survivors. Two of them got better tests in that commit: a beat of eight
numbers after one-number documents now fills every queue slot of link 0 (the
``errors`` run), and the record path without contention is now held to the
exact 6 cycles of the latency table (*Honesty-JTB Specification and Plan*,
section 9.7) instead of the bound of 10 (the ``review`` run). The whole
sign-off run of the final A layout then caught 27 of 30 and 17 of 20, against
bars of 26 and 14.

In the release run r11b the check caught 29 of the 30 mutants of the whole
draw (96.7%) and 19 of the 20 control mutants (95.0%). Control mutant 91 is
caught only by the extra bench run ``stall_count`` (section 3.1), so the
command's note gives the control draw 90.0% (18 of 20) by the design's own
bench alone, which is the figure that binds at a release. The release runs on
the databases of run r11 read the same 90% against the bar of 70%.

2. Survivors
============

Each survivor was applied by hand to a scratch copy of the RTL and the bench was
run on it. The table gives what each changes at the ports and why no test
derived from the specification can see it.

======  ============================================  ===========================================
Draw    Mutant                                        Effect at the ports
======  ============================================  ===========================================
27      ``cfg_load`` inverted for                     None with the specified clocks: the core
        ``copy_drain_level`` (jtb_regs_core.sv)       copies the same held value a cycle early,
                                                      because the value changes only with the
                                                      toggle. Argued from the RTL, not proved.
28      ``refill_valid[2]`` stuck at 1 in the         None: a refill from bottom 1 or 2 also
        refill slot plan (jtb_bracket.sv)             writes window slot 10, which is closed and
                                                      rewritten before any use. Reached 8 times in
                                                      the ``review`` run with no tape difference.
30      bit 8 of a lane 4 offset stuck at 1 in the    Only the fifth scalar of a beat, which
        router's scalar list (jtb_router.sv)          valid JSON cannot have; descriptors of
                                                      error documents are unspecified.
91      bit 21 of ``STALL_COUNT`` stuck at 0          Needs about two million stalled cycles, far
                                                      beyond any short run.
105     ``!m_valid`` stuck at 0 in the drain move     A tape beat leaves one cycle later after
        (jtb_tape_drain.sv)                           ``m_tape_tready`` was low; content and order
                                                      are unchanged, and the interface sets no
                                                      output latency.
106     ``t_read`` stuck at 1 in a buffer's issue     None: the extra busy term is already covered
        enable (jtb_tape_drain.sv)                    while an empty-document beat waits. Proved by
                                                      k-induction on the drain module alone in a
                                                      scratch copy; the proof is not committed.
======  ============================================  ===========================================

3. Tests for the survivors
==========================

Each survivor was applied again by hand to a scratch copy of the RTL in the
build folder, and the bench was built on that copy. The table gives the test
that now covers each survivor and what it showed on the mutant. Every bench run
passes on the RTL in Verilator and in the simulator, and both proofs pass on
the RTL.

======  =============================================  =============================================
Draw    New test                                       Result on the mutant
======  =============================================  =============================================
27      ``make proofs``, job ``regs_config``. Each     No bench run sees it, all 8 pass. The proof
        load of the configuration copy takes the       passes in 5 s, so the mutant changes
        value that the mutant's copy holds             nothing at the ports.
28      None                                           No bench run sees it, all 8 pass. Stays,
                                                       see below.
30      ``errors`` compares the links of error         ``errors`` fails: ``link 1 transfer 205:
        documents, and its new part puts a scalar in   first offset 0000f130, expected 0000f030``
        lane 4 after 0 to 5 others in one beat
91      ``stall_count`` stalls the input for           ``stall_count`` fails: ``STALL_COUNT reads
        2,101,251 cycles and reads ``STALL_COUNT``     4099, bench counted 2101251 stalled
        for exactly that count                         cycles``
105     Tape rate rule (*Honesty-JTB Interface         ``review`` fails: ``document 758 beat 66 not
        Specification*, section 4.3) asserted in       offered in the cycle after beat 65 was
        every run, and a ``review`` part whose         accepted``. ``pressure`` with seeds 1 and 2
        documents end while tready is low              still passes.
106     ``make proofs``, job ``drain_issue``. An       No bench run sees it, all 8 pass. The proof
        empty-document beat waiting in the issue       passes in 2 s.
        stage holds the drain row
======  =============================================  =============================================

3.1 Stall counter
-----------------

The run holds ``m_tape_tready`` at 0 until the input stalls on a document of
1,500 numbers, waits 2\ :sup:`21` + 4,096 cycles and then finishes the
document. During the wait the bench monitor is paused, and only a rise of
``s_idx_tready`` or a change of the waiting tape beat is recorded. The run
takes 20 to 29 s in Verilator, against 0.1 to 0.6 s for each other run. A
profile puts most of that in the evaluation of the clock-gate latches, which
the bench cannot avoid, and pausing the monitor saved about 15%. Every run
together must stay under 40 s, and the gate-level check repeats the runs on
two netlists from four starts each, so ``stall_count`` stands in both sign-off
configurations as an extra bench: the coverage and mutant checks run it, the
bench and gate-level checks do not, and a release run does not count it.

3.2 Tape rate
-------------

The rule first read "16 cycles after the ``s_idx_tlast`` beat" and failed on
the RTL in both ``pressure`` runs, because refills and descriptor back-pressure
hold the front end, and the rows of such a document reach the window late. It
now applies to documents no deeper than 16 levels and counts only cycles in
which no descriptor transfer or record waits. The first directed part, short
documents under bursts of back-pressure, passed on the mutant too. The mutant
loses its cycle only when a row is issued while the output register waits with
an empty read stage, which happens when rows above the drain level leave one by
one, so the part now sends long documents while tready is low for 80 of every
160 cycles.

3.3 Scalars of error beats
--------------------------

The mutated gate is one of the nine AND terms of lane 4, and the draw does not
say which. The scratch copies forced bit 8 at positions 4 (the fifth scalar of
the record) and 5 of the scalar list, and ``errors`` fails on both. Positions 0
to 3 were not applied.

3.4 Proofs
----------

``drain_issue`` proves on the drain module alone, with free inputs and any core
reset, that an empty-document beat waiting in the issue stage has
``t_row == drain_row[6:0]``. The term that the mutant adds to
``candidate_busy`` then needs ``take_row == drain_row``, which
``candidate_busy`` already holds, so ``take`` and all that follows are
unchanged. The scratch copy forced ``t_read`` in every buffer, not only in
bank 0.

``regs_config`` proves on the register block with both reset synchronizers
that each load of the copy finds the hold equal to a register that samples the
hold in every cycle without a load, which is the mutant's
``copy_drain_level``. The clocks have no fixed phase, each ``reg_clk`` cycle
holds 3 core edges at least (8.5 at the specified clocks), and either reset
may be asserted at any time for 6 edges of each clock at least, far below the
100 ns minimum. Without the last two limits the prover found traces in which a
register reset toggled the crossing twice within one core cycle, which a core
clock no slower than the register clock excludes. A cover run by hand on the
same limits reached a second reset of both sides, so the limits leave later
resets in. The bench's ``resets`` run passes on the mutant as well.

Each job also runs on a broken copy and must fail there. In the drain copy an
empty-document beat takes the row after the drain row, and in the register
copy the hold loads in every ``reg_clk`` cycle.

====================  ======  ======  ======================
Job                   Input   Time    Verdict
====================  ======  ======  ======================
drain_issue           RTL     2 s     ``DONE (PASS, rc=0)``
drain_issue           broken  4 s     ``DONE (FAIL, rc=0)``
regs_config           RTL     5 s     ``DONE (PASS, rc=0)``
regs_config           broken  16 s    ``DONE (FAIL, rc=0)``
====================  ======  ======  ======================

The proof copies leave out the labelled concurrent assertions of the drain,
which the formal reader does not take. ``make proofs`` is not part of
``make ci``.

3.5 Refill slot 10
------------------

Draw 28 stays. The extra write lands in window slot 10 only in a refill from
bottom 1 or 2. A refill is needed only by a close below bottom, and a beat of 8
lanes reaches below bottom 2 only from depth 9 or less, so level 10 is not open
then and slot 10 is rewritten by its own open before any close, spill or count
reads it. No port can show the difference, and no test derived from the
specification can see it. This is argued from the RTL and not proved. A PDR job
on the depth unit and the bracket, with a checker that marks slot 10 after the
mutant's write and asserts that no close or spill reads it before it is
rewritten, was tried in the build folder and was still undecided after 400 s,
so it is not committed.
