=================================================================
c05: exact patch latency reads of the C bench
=================================================================

1. Cause and fix
================

The C bench of run c03 checked a read of ``PATCH_LATENCY_MAX`` exactly only
where every patch since the last read merged in staging. Elsewhere it held
the read to 5 to 8 cycles, because it took a bank write (7 cycles) and a
record (6) as the same at the ports. They are not the same, since every
record leaves on ``m_patch`` and a bank write never does, and section 9.7 of
the *Honesty-JTB Specification and Plan* gives 5, 6 and 7 cycles exactly and
counts a patch whose beat needed a refill as contended. A bank write counted
one cycle short read 6 and passed.

The C model now gives each close the path of its patch, by the rules of
sections 2.4, 9.2, 9.3 and 9.7 of the plan, for beats that arrive in
consecutive cycles with every ready high. A close in the row of its start, or
in the beat after that row closed, merges in staging. A later close whose row
has not drained goes to the buffer of its bank. It is written at the first
chance when its beat closes no row and no earlier completion waits in that
buffer, and it is contended when its beat closes a row. The bank takes the
completion for a row that commits in the cycle, else the one of the lowest
lane, and the others become records. A close is a record once the rows
committed in its document exceed the drain level by 8 or more past the row of
its start. Any other close stays open, and so does any patch within 20 beats
before or 8 after a document deeper than the stack window, a link queue
holding 2 or more transfers, or back-pressure.

The bench folds these paths over each read interval. A read must equal the
largest latency of the sure patches, and the run fails where an open patch
could reach beyond it. At run time the bench checks that the beats of each
sure patch came as the model laid them out, with every ready high and no
stall within 20 cycles before or 8 after, and that a sure record takes 6
cycles at ``m_patch``. Parts that the rules cannot decide end with a probe
document, which the bench sends alone at the reset configuration with every
ready high. Its inner array closes two beats after its row closed, in a beat
that closes no row, so it gives a bank write. A directed part of the marks
run sends eight such documents (one for each bank) and four documents whose
only patch is the record of a drained root, reading the mark after each.

2. Runs
=======

Every bench was built by the simulator from the patched sources under
``build/c`` and ran on CPUs 0 and 1 at a clk period of 1.176 ns. The table
lists the runs.

=====  ========  ===============================================================
Run    Commit    What ran
=====  ========  ===============================================================
c05a   4ebb776   ``make c-faults CPUS=0-1 THREADS=2``
c05b   4ebb776   the ``stall_count`` run of the extra bench on the unfaulted
                 build of c05a
c05c   4ebb776   ``eco/c_faults.sh`` with ``bank_write_short`` and
                 ``record_short`` on ``build/c_old``, made by ``make c-sources
                 c-cases`` with the three patches and run list of commit
                 37b5e11, the bench before these changes
c05d   4ebb776   ``make c-faults-four-state CPUS=0-1 THREADS=2``, then again
                 with ``C_FAULT_DIR=eco/c/faults/equivalent``
c05e   4ebb776   ``signoff run signoff/jtb_c.toml --only design,bench -j 2``
c05f   34327fe   ``signoff run signoff/jtb_c.toml --only faults -j 2``
c05g   c747865   as c05f
c05h   c747865   as c05f on a copy of the configuration in the build folder
                 with the release marks of the fault entries removed
=====  ========  ===============================================================

Every sign-off run had its own ``--out`` folder. Run c05a built the bench
nine times and passed: the unfaulted RTL passed all nine runs, each of the
seven faults failed at least one, and the equivalent fault passed all nine.
The 162 reads of ``PATCH_LATENCY_MAX`` that the unfaulted runs checked
exactly are given below by value.

===============  ====  ====  ====  ====
Run              0     5     6     7
===============  ====  ====  ====  ====
workload         1     0     0     1
review           0     0     0     2
pressure seed 1  0     0     0     1
pressure seed 2  0     0     0     1
errors           0     17    0     3
registers        1     1     0     1
resets           0     3     0     1
marks            2     7     4     8
mark_resets      96    12    0     0
Total            100   40    4     18
===============  ====  ====  ====  ====

The workload figure ``patch_latency_max`` read 7. The sweep of a read across
a staging merge put 24 captures up to the merge and 8 after it. Run c05b
passed with 2,101,251 stalled cycles and one exact read of 7. Run c05d
repeated c05a in the four-state simulator in 58 seconds with the same runs
failing, and failed as it must when given the equivalent fault alone. Run
c05e ended ``SIGNOFF PARTIAL`` with the design check (14 of 14 items) and the
bench check (13 of 13) passed.

Run c05f failed the fault check, because the entries named the run as
``bench:test=marks`` and the sign-off command names its items
``run/test=marks``::

    fail bank_write_short: no item of bench:test=marks went from pass to fail
    (fail run/test=workload: BENCH FAIL workload: PATCH_LATENCY_MAX reads 6 after
    the part drained, expected 7 ...)

With the names corrected, run c05g passed the fault check (1 of 1 items) in
147 seconds, the six entries that run only at a release left out. The
sign-off command refuses ``--release`` with ``--only`` (``SIGNOFF ERROR: a
release runs every check: drop --only``), so run c05h planted all seven
entries from a copy of the configuration that marks none of them for a
release. Its first attempt was stopped by the kernel for lack of memory and
gave no verdict. Run again, it passed the fault check with 7 of 7 items in
439 seconds.

3. Checks
=========

The checks that changed are given below, as read from the bench before and
after.

=====================  ===================================  ===================================
Check                  Before                               After
=====================  ===================================  ===================================
``PATCH_LATENCY_MAX``  exactly 5 after staging merges       exactly the largest sure latency
read                   alone, 5 to 8 after other patches,   of the interval (0, 5, 6 or 7), the
                       0 with none, never below a record    run failing where an open patch
                       latency measured at ``m_patch``      could reach beyond it
Read after a part      0 or 5 to 8                          exactly 7, after a probe document
under back-pressure                                         sent alone
Directed reads         none                                 eight bank writes at exactly 7 and
                                                            four records at exactly 6, each
                                                            read alone
Record at ``m_patch``  exactly 6 in one review part         also exactly 6 for every record
                                                            that the model takes as sure
=====================  ===================================  ===================================

4. Faults
=========

Two faults are new, each a patch of ``rtl/jtb_tape.sv`` in ``eco/c/faults/``.
``bank_write_short`` counts a bank write one cycle short and ``record_short``
a record, each leaving the other paths as they are. The faults and the checks
that caught them in run c05a are given below, beside the bench before these
changes (run c05c, and run c03g for the others).

=========================  ===========================================  ==========
Fault                      Caught in c05a by                            Before
=========================  ===========================================  ==========
``bank_write_short``       eight runs, reads of 6 where 7 was           passed
                           expected, the bank writes of the marks run
                           among them
``record_short``           marks, record 0 read 5 where 6 was           review
                           expected
``latency_short``          all nine runs                                six runs
``latency_restart_zero``   marks, latency sweep trial 8                 marks
``depth_restart_zero``     marks, pinned ``MAX_DEPTH`` pair of sweep    marks
                           trial 10
``clear_late``             marks, pinned ``MAX_DEPTH`` pair of sweep    marks
                           trial 10
``reset_after_capture``    resets and mark_resets                       two runs
``reset_priority``         nothing (kept under ``equivalent/``)         passed
=========================  ===========================================  ==========

The new summary lines of run c05a were as follows::

    bank_write_short 8 of 9 runs failed, first +test=workload: BENCH FAIL workload:
        PATCH_LATENCY_MAX reads 6 after the part drained, expected 7
    record_short 1 of 9 runs failed, first +test=marks: BENCH FAIL marks:
        PATCH_LATENCY_MAX reads 5 after record 0, expected 6
    latency_short 9 of 9 runs failed, first +test=workload: BENCH FAIL workload:
        PATCH_LATENCY_MAX reads 6 after the part drained, expected 7
    c-faults: PASS

The bench before these changes passed ``bank_write_short`` in all nine runs.
It failed ``record_short`` in the review run, where the read after the DR-3
records fell below the record latency measured at ``m_patch``::

    bank_write_short 0 of 9 runs failed
    record_short 1 of 9 runs failed, first +test=review: BENCH FAIL review:
        PATCH_LATENCY_MAX reads 5 after the part drained, below the record latency 6
        measured at m_patch

The seven faults are fault entries of ``signoff/jtb_c.toml``. Each is
planted by ``make c-sources C_FAULT=...``, which applies the fault after the
C patches, and must fail the marks run (the mark_resets run for
``reset_after_capture``) of the sign-off bench check. Only
``bank_write_short`` is planted in every run, and the others only at a
release, because each rebuilds the whole bench.

5. Model against the RTL
========================

Before the rules were fixed, the paths of a first version were compared
with the latency samples of the RTL over the nine runs of commit 37b5e11.
The samples were printed by a copy of the bench that reads them inside the
design, which is not committed. Sure bank writes that the RTL did not
measure showed where a completion of a row committing in the same cycle took
the bank port, which section 9.3 of the plan gives, and that rule was added.
A sure record that the RTL did not measure widened the margin of drained rows
from 3 to 8.
The committed rules were compared in the same way on the workload run alone,
whose documents did not change. All 166 bank writes and 1,235 staging merges
that they take as sure were measured, and no close that they take as
contended gave a bank write.

6. Not checked
==============

The exact reads rest on the model's rules, and the plan leaves the order of
buffered completions open, so the model leaves open a bank write behind one
that waits. A hold that raises no stall at the input cannot be seen at the
ports, and there the bench rests on the model's margins. The committed rules
were compared with the RTL's own samples on the workload run only.

A part that ends with a probe reads 7 whatever its own patches did, so a
fault that lowers only staging merges or records there is seen in the exact
reads of other parts alone (40 reads of 5 and 4 of 6 in run c05a). Patches
accepted from 12 cycles before to 2 cycles after the capture of a read in
traffic are held to neither read. The sweep across a staging merge still
accepts the merge on either side of the capture, because the interface
specification places the capture against the ``MAX_DEPTH`` sample of a beat
but not against the completion of a patch.

The fault ``reset_priority`` still cannot fail any bench, for the reason
given in run c03. Of the sign-off checks, design, bench and faults were run
on the new bench. Its coverage, mutant and gate-level checks were not.
