=================================================================
c03: planted faults of stepping C against the C bench
=================================================================

1. Runs
=======

The C bench was tightened on the clear-on-read marks of section 7.5 of the
interface specification, and then run on the patched RTL and on copies of it
with one planted fault each. Every bench was built by the simulator from the
patched sources under ``build/c`` and ran on CPUs 12 and 13 at a clk period of
1.176 ns. The table lists the runs.

=====  ========  ===============================================================
Run    Commit    What ran
=====  ========  ===============================================================
c03a   3697fa7   the nine C bench runs, latency reads against the patch kind
c03b   d27cd81   the nine runs, core reset swept in clk steps from the falling
                 ``reg_clk`` edge that raises the request
c03c   ecab1e7   the nine runs, register reset outcome fixed for each cycle
c03d   efd7d3a   the nine runs, capture of a read in traffic pinned
c03e   c03e5f8   ``make c-faults CPUS=12-13 THREADS=2``
c03f   1507a0b   the nine runs, core reset counted from the sampling edge
c03g   1e0a3e8   ``make c-faults CPUS=12-13 THREADS=2``
c03h   1e0a3e8   as c03g with ``C_BUILD=build/c_old`` and ``C_PATCH_DIR`` set to
                 the three patches and run list of commit a2f34d1, the bench
                 before these changes
c03i   681954d   ``make c-faults-four-state CPUS=12-13 THREADS=2``, then again
                 with ``C_FAULT_DIR=eco/c/faults/equivalent``
c03j   b81bcd4   ``signoff run signoff/jtb_c.toml --only design,bench -j 2``
                 with its own ``--out`` folder
=====  ========  ===============================================================

Runs c03a to c03d and c03f passed all nine runs on the patched RTL. Each
``make c-faults`` run built the bench seven times, once unfaulted and once for
each fault, in about 18 minutes, nearly all of it in the builds. Run c03i
repeated the unfaulted RTL and the five faults in the four-state simulator in
43 seconds, with the same runs failing as in c03g, and failed as it must when
given the equivalent fault alone. Run c03j ended ``SIGNOFF PARTIAL`` with the
design check (14 of 14 items) and the bench check (13 of 13) passed. The nine
runs took 2.6 s of simulation together, mark_resets the longest at 43,700
cycles.

2. Checks
=========

The checks that changed are given below, as read from the bench before and
after.

=====================  ===================================  ===================================
Check                  Before                               After
=====================  ===================================  ===================================
``PATCH_LATENCY_MAX``  not X, 0 with no open, at most 10,   exactly 5 after staging merges
read                   non-zero after an open, and equal    alone, 5 to 8 after other patches,
                       to earlier reads of the run          0 with none, never below a record
                                                            latency measured at ``m_patch``
Core reset in a read   swept in ``reg_clk`` steps, 12       swept in ``clk`` steps, 48 trials
                       trials a mark, either outcome        a mark, answered exactly when the
                                                            reset acts after the capture edge
Register reset in a    dropped or answered, a kept peak     dropped at edges 0 to 2, answered
read                   accepted                             at 3 and later, restart value next
``MAX_DEPTH`` read in  any split that some capture cycle    the one split that the capture at
traffic                explains                             the fourth ``clk`` edge gives
=====================  ===================================  ===================================

3. Faults
=========

Each fault is a patch of ``rtl/jtb_regs_core.sv`` in ``eco/c/faults/``,
applied to a copy of the patched RTL. The faults and the checks that caught
them in run c03g are given below, beside the result of the bench before these
changes (run c03h).

=========================  ================================  ================================  ==========
Fault                      Change                            Caught in c03g by                 Before
=========================  ================================  ================================  ==========
``latency_short``          both latency stores of the mark   six runs, reads of 4 after        passed
                           one cycle short                   staging merges, and 5 below a
                                                             record of 6
``latency_restart_zero``   latency mark restarts from 0 in   marks, latency sweep trial 8, 0   marks
                           the capture cycle                 on both sides of the merge
``depth_restart_zero``     depth mark restarts from 0 in     marks, pinned ``MAX_DEPTH`` pair  marks
                           the capture cycle                 of sweep trial 10
``clear_late``             both clears registered, so the    marks, pinned ``MAX_DEPTH`` pair  marks
                           restart comes one cycle late      of sweep trial 10
``reset_after_capture``    a capture at the first core       mark_resets, trial 4 answered     two runs
                           reset edge is still acknowledged  with 0, and resets
``reset_priority``         capture restart ahead of the      nothing (kept under               passed
                           core reset in both marks          ``equivalent/``)
=========================  ================================  ================================  ==========

The summary lines of run c03g were as follows::

    unfaulted 0 of 9 runs failed
    clear_late 1 of 9 runs failed, first +test=marks: BENCH FAIL marks: MAX_DEPTH read 15
        in sweep trial 10 and 6 after, expected 15 and 14 for the capture at clk edge 3046
    depth_restart_zero 1 of 9 runs failed, first +test=marks: BENCH FAIL marks: MAX_DEPTH
        read 15 in sweep trial 10 and 6 after, expected 15 and 14 for the capture at clk edge 3046
    latency_restart_zero 1 of 9 runs failed, first +test=marks: BENCH FAIL marks: trial 8:
        PATCH_LATENCY_MAX read 0 across the merge and 0 after, expected 5 once
    latency_short 6 of 9 runs failed, first +test=review: BENCH FAIL review: PATCH_LATENCY_MAX
        reads 5 after the part drained, below the record latency 6 measured at m_patch
    reset_after_capture 2 of 9 runs failed, first +test=resets: BENCH FAIL resets: status read
        with a core reset after 1 cycles gave 00000300 and REG_STATUS 00000003
    reset_priority 0 of 9 runs failed
    c-faults: PASS

The bench before these changes (run c03h) caught four of the five faults as
well, and let the latency one short pass all nine runs, so ``make c-faults``
failed there as it should::

    latency_short 0 of 9 runs failed
    clear_late 1 of 9 runs failed, first +test=marks: BENCH FAIL marks: trial 11: MAX_DEPTH
        read 8 across the document and 14 after, which no capture cycle gives
    reset_after_capture 2 of 9 runs failed, first +test=resets: ...
    c-faults: FAIL

Its ``reg_clk`` steps of the core reset happened to meet the capture edge in
mark_resets. The restart and late-clear faults failed its looser split check
at trial 11, where the new bench fails them at trial 10 with the exact pair.

A restart from 0 is seen only where the sample of the capture cycle is larger
than the samples after it. While the input is idle the held sample raises the
mark again one cycle later, so the idle reads of both restart faults read as
usual, and only the pinned read across the peak beat tells them apart.

In run c03e the core reset trials were still counted from the falling
``reg_clk`` edge, so the capture moved by a clk edge with the phase of the two
clocks, and no trial of mark_resets put the reset on the capture edge.
``reset_after_capture`` failed only the resets run there. Counting from the
sampling edge (commit 1507a0b) puts trial 4 on the capture edge for both
marks, and mark_resets now fails on that fault as well.

4. Not checked
==============

The exact latency check covers only intervals of staging merges, which the
bench knows from documents of one beat. A bank write (7 cycles) and a record
(6) cannot be told apart at the ports, so other intervals are held to 5 to 8,
and a mark one short there (7 read as 6) would pass. The workload figure of 7
is held to that range only. Outside the marks and mark_resets runs any patch
may meet contention, so 0 is accepted there as well.

The fault ``reset_priority`` cannot fail any bench. The restart lasts one
cycle, and the core reset, at least 100 ns long, clears the mark at the next
edge. It is kept to show that the order of the two is harmless.

The pinned ``MAX_DEPTH`` check needs a stretch without stalls, and fails
otherwise. The capture at the fifth edge that a slow synchronizer can give in
silicon is not simulated. Of the sign-off checks, only design and bench were
run on the new bench; its mutant and gate-level checks were not.
