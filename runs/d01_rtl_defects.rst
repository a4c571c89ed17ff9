===========================================================
d01: four RTL defects of release 1.4 and their mends
===========================================================

1. Runs
=======

Four defects were reproduced on the RTL of commit 8fdbf0c with legal input.
Each was run first on a probe bench outside the repository, then mended, and
the bench runs ``last_row``, ``core_reset`` and ``bursts`` were written from
the *Honesty-JTB Interface Specification* to fail on the old RTL and pass on
the mended one. Simulations used the Verilator target of the bench at 1.176 ns
and 1.052 ns and the four-state simulator at 1.176 ns. Cell areas are those of
the synthesis target (``make synth``), macros included, and vary by tens of
um2 with the text of small changes, so they are single outcomes.

======  ==========================================================  ==========
Run     What ran                                                    Commit
======  ==========================================================  ==========
d01a    probe benches of the four defects on the old RTL            8fdbf0c
d01b    probe benches on each mend, ``make sim-verilator`` with     46161ed,
        the default list, and the ``pressure`` run at seeds 1 to    c98de7f,
        30 and drain levels 1 to 3 at both periods                  dd1a7a8,
                                                                    2159bb7
d01c    ``make model`` and ``make proofs`` on each mend             as d01b
d01d    the new bench runs on main and on the merged mends          7af59a6,
                                                                    549de3b
======  ==========================================================  ==========

2. Last tape beat without tlast
===============================

The drain issued the oldest row for a waiting record or for the drain level
before the end of its document was registered (run record *p01: last tape
beat without tlast at low drain levels*). The same happened when the empty end
beat came late. The drain now issues a lone committed row for the level or a
waiting record only while the fill row holds entries, and an assertion holds
every end entry to a row still in the window. A record for that row comes from
a close in a later row, so the rule cannot stop the record path. The message
model takes the rule as ``ROW_SETTLED``, and its runs without the rule find a
last row leaving before its document ended.

================================================  =========  ==========
Runs                                              8fdbf0c    mended
================================================  =========  ==========
``pressure``, seeds 1 to 30, drain 1 to 3,        17 fail    0 fail
1.176 ns, Verilator (90 runs)
the same at 1.052 ns                              13 fail    0 fail
the same four-state at 1.176 ns                   15 fail    0 fail
``last_row`` (tape ready one cycle in 3 to 9)     fail       pass
================================================  =========  ==========

3. Stale configuration copy after a core reset
==============================================

The core cleared its seen toggle in reset while the synchronized toggle kept
its old value, so a copy sent before the reset loaded as the reset ended, and
the register side answered the core's request during the reset with the
``CTRL`` value of that moment. The core now waits two ``clk`` cycles after its
reset, the depth of the toggle synchronizer, before it loads, so an update sent
before or during the reset is acknowledged but not loaded, and the register
side answers the standing request with the current ``CTRL``. The register
proof gained a check that the copy in use was sent after the core reset fell,
with ``reg_clk`` running and stopped. It fails on the old core at step 58 and
on copies with no settle cycle or one.

==========================================  =======================  =====================
Case (probe d01a, d01b)                     8fdbf0c                  mended
==========================================  =======================  =====================
ENABLE 0 written in the reset, toggle 1     open at edge 7, 19       closed
                                            beats taken
ENABLE 0 written in the reset, toggle 0     open at edge 7, 26       closed
                                            beats taken
``reg_clk`` stopped through the reset       open at edge 7, 419      opens 41 ns after
                                            beats taken              ``reg_clk`` restarts
ENABLE 1, DRAIN_LEVEL 100 written in the    open at edge 7, level    open at edge 27,
reset                                       64                       level 100
==========================================  =======================  =====================

A sweep of the release time over 1,896 runs found no miss on the mend, 44 with
one settle cycle and 92 with none. The input now opens 27 to 34 ``clk`` edges
after ``rst_n`` rises, against 7 before.

4. Completion held in its bank buffer
=====================================

The bank buffers held back every entry whose row was the oldest of the window,
whether or not the drain issued it, so a completion could wait until its row
drained and took a place that later completions needed. An entry is now held
back only while the drain wants to issue its row (``want_row``, which leaves
``m_tape_tready`` out of the take logic). In the probe case of a close into
slot 1 of row 0 with the write port free, ``PATCH_LATENCY_MAX`` read 0 before
and reads 7 after, and bank 1 is written seven cycles after the close. The
``bursts`` run checks the same read exactly.

The proof that mutant 106 of the sign-off draw (``t_read`` stuck at 1 in the
issue term seen by the buffers) changes no output fails on this mend: with an
empty-document beat in the issue stage and a completion of the oldest row
waiting, the buffer now writes where the mutant holds the entry back. The job
was taken out of ``make proofs``. The mutant changes only when such an entry is
written, and no bench run yet checks that case.

5. Input stalls from the record path
====================================

Three causes held the input under bursts of closes. The record buffer held the
input as soon as its third row was in use, although the next beats had no
close. Port conflicts at the completion buffers sent records for rows still in
the window, each of which took one of the 16 wait entries, and the entries were
freed only when the queue was read past them. The early drain then drained the
rows of later completions, which became records as well.

The record buffer now holds the input only while all rows are in use and the
event beat that comes next has a close, which the match stage tells from its
classes. A waiting record whose target row is no later than that of the last
pending wait entry takes no entry of its own, and an entry leaves as soon as
its target has been accepted. The early drain is unchanged: without it the
sibling part of the review run stalled 3 cycles. The stall counts of the probe
(every ready at 1, DRAIN_LEVEL 64) are below.

=========================================  ==============  ==============
Input (stall cycles / records / refills)   8fdbf0c         mended
=========================================  ==============  ==============
16 drained closes over three beats         5 / 16 / 0      0 / 16 / 0
40 groups of 15 nested arrays              132 / 355 / 0   0 / 267 / 0
128 nested arrays                          41 / 99 / 14    21 / 99 / 14
=========================================  ==============  ==============

The document of 128 nested arrays still stalls 7 cycles beyond one a refill.
Its closes come at up to eight a beat, and the record path passes one record a
cycle. In probe runs of changed copies, four record rows left 17 stalled
cycles at +323 um2 of synthesized area, five rows 13 at +671 um2, and a second
insert port on each completion buffer 11 at +628 um2. The last two meet the
bound, but each breaks the cell area goal, so none was built, and the
``bursts`` run fails on this part as a listed miss.

6. Area
=======

=====================  ==========  ==============
RTL                    Cells       Area (um2)
=====================  ==========  ==============
8fdbf0c                69,209      15,543.3
drain and buffer mend  69,379      15,546.0
record path mend       --          15,576.0
configuration mend     69,627      15,560.8
                       (alone)     (alone)
=====================  ==========  ==============

The layouts of these mends are given in run record *r29: layouts and sign-off of
the mended RTL*.

7. Not checked
==============

The probe benches are not in the repository. No bench run checks a late empty
end beat or mutant 106's case. The cycle model of the stack pipeline has no
forced drain and no issue rule.
