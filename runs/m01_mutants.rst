======================================
m01: surviving mutants of the sign-off draw
======================================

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
