=====================================================
p01: last tape beat without tlast at low drain levels
=====================================================

1. Runs
=======

The ``pressure`` bench run fails on the unchanged RTL at drain levels 1 to 3
with seeds outside the bench's own run list. The runs below looked for the
cause. All were made at commit 37b5e11. The Verilator runs used the bench
binary of ``make sim-verilator``, started once for each seed and level with
the plusargs and the pass rule of that target, and the four-state runs used
``make sim`` with ``SIM_RUNS``. The patched runs used a copy of ``rtl/`` with
the change of section 5 applied, and runs p01g and p01h a copy with its
assertion added, named to both targets by ``RTL_FILES`` with a ``SIM_DIR`` of
their own. Neither change is part of this commit.

=====  ====================  ===================================================================
Run    RTL                   What ran
=====  ====================  ===================================================================
p01a   unchanged             Verilator, seeds 1 to 30 at ``+drain=1``, 2, 3 and 8 and at the
                             reset level, at 1.176 ns and 1.052 ns (300 runs)
p01b   unchanged             the same at ``+drain=1`` with a monitor bound to ``u_drain``,
                             seed 3, 1.176 ns
p01c   unchanged             four-state simulator, seeds 1 to 30 at ``+drain=1``, 2 and 3,
                             1.176 ns (90 runs)
p01d   patched               the 300 runs of p01a, then ``make sim-verilator`` with the
                             default run list
p01e   patched               the 90 runs of p01c, then ``make sim`` with the default run list
p01f   unchanged             ``make sim-verilator`` and ``make sim`` with the default run list,
                             for comparison
p01g   unchanged, assertion  the 300 runs of p01a with the assertion of section 5, and its
                             30 failing runs again with ``+keep_going``
p01h   patched, assertion    the runs of p01d and p01e with the assertion of section 5
=====  ====================  ===================================================================

The monitor of run p01b was a scratch module outside the repository that
printed the drain decision of ``jtb_tape_drain`` at each clock edge.

2. Failure
==========

Run p01a repeated the failure. Every failing run stopped on the same check of
the bench, the ``m_tape_tlast`` comparison of each accepted tape beat, for
example:

.. code-block:: text

   test=pressure/seed=3/drain=1         FAIL     405 ms
   BENCH FAIL pressure: document 65 beat 20: tlast 0, expected 1 (12579.672 ns, clk edge 10697)

With ``+keep_going`` the same run goes on to the rebuilt-entry check, with four
start entries of document 65 still placeholders, and then to order rules 1 to
3, with the records of document 65 arriving while document 66 is being sent.

The failures in p01a fell on four documents of the ``pressure`` case, 23, 63,
65 and 66 (96, 40, 168 and 24 entries). These are the only documents of the
case whose entry count is a multiple of 8 and whose ``s_idx_tlast`` beat holds
eight empty lanes. Their last tape row is therefore completed by the beat
before the end beat.

3. Cause
========

The drain issues a row whenever a record waits for its tape beat
(``force_drain``), whatever ``DRAIN_LEVEL`` says. It marks the row last only if
the end FIFO head names it (``row_is_last``). A document end is written to that
FIFO one cycle after its end beat is consumed, and is seen at the head one
cycle later. A row filled by an earlier beat commits before that. If a record
is waiting when such a row commits, the row is issued while the end FIFO is
still empty, and it leaves with ``m_tape_tlast`` = 0.

Run p01b shows this for seed 3. The lines below give the state at the clock
edge that ends each cycle, for document 65, whose last row is window row 508.

.. code-block:: text

   12575.556 ns: commit 1 commit_row 508 drain_row 508 issue 0 row_is_last 0 head_valid 0 over_level 0 force_drain 1 end_valid 0
   12576.732 ns: commit 0 commit_row 509 drain_row 508 issue 1 row_is_last 0 head_valid 0 over_level 0 force_drain 1 end_valid 0
   12577.908 ns: commit 0 commit_row 509 drain_row 509 issue 0 row_is_last 0 head_valid 0 over_level 0 force_drain 1 end_valid 1 end_row 508
   12580.260 ns: commit 0 commit_row 509 drain_row 509 issue 0 row_is_last 0 head_valid 1 head_row 124 force_drain 1

Row 508 was issued in the cycle ending at 12576.732 ns by ``force_drain`` alone,
with ``t_last`` = 0. The end of document 65 was registered in the next cycle
with ``end_row`` = 508, behind ``drain_row``. The head entry (row 124, which is
508 modulo 128) then matches no row until the window comes round again, so
the following documents also leave without ``m_tape_tlast``, and the record
count that ``records_done`` waits for belongs to document 65.

Low drain levels make the hazard likely. At level 1 to 3 most rows drain
before their closes arrive, so most starts become records, and a record is
often waiting for its tape beat when the last row commits. The level alone
cannot drain the row, because the row is then the only one in the window and
every level is at least 1.

4. RTL or bench
===============

The RTL is at fault. The *Honesty-JTB Interface Specification* allows an
``s_idx_tlast`` beat with all eight lanes empty (section 3.1) and requires the
last beat of a document to have ``m_tape_tlast`` set and all 64 bytes kept
when the entry count is a multiple of 8 (section 4.2). It also requires the
``m_tape_tlast`` beat to follow every record of its document (section 5, rule
2). Drain levels 1 to 120 are legal settings (section 7.3). The bench expects
``m_tape_tlast`` on beat (*n* + 7)/8 - 1 of a document of *n* entries, which is
what section 4.2 gives, and its later order-rule failures follow from the
missing last beat. No bench check was found at fault.

The *Honesty-JTB Specification and Plan* lets the oldest row drain early for
waiting records (sections 2.4 and 2.5) but does not say that such a row may be
the last of a document whose end is not yet known, and the RTL does not handle
that case.

5. Fix
======

The smallest fix found holds back an early drain of a row that is alone in
the window while the row being filled is empty. Such a row can still be the
last of its document. It drains as soon as a later row of the document has
begun (``fill_position`` other than 0), another row commits behind it, or its
document end is registered. The change adds one input to ``jtb_tape_drain``
and one term to ``want_row``:

.. code-block:: systemverilog

   assign row_settled = (window_rows != 9'd1) | fill_open;
   assign want_row    = !(head_valid & head_empty) & row_available
                      & (head_valid | ((over_level | force_drain) & row_settled))
                      & (!row_is_last | records_done);

``jtb_tape`` drives ``fill_open`` with ``fill_position != 3'd0``. A record can
target the held row only through a close in a later beat, which puts an entry
into the next row and so sets ``fill_open``. The hold therefore does not delay
a record that waits for the held row, and the early drain of section 2.5 still
breaks the loop that it was added for.

An assertion in ``jtb_tape_drain`` catches the hazard where it starts, in the
cycle that registers the end, instead of at the bench's check of the tape
beat:

.. code-block:: systemverilog

   a_end_row_not_drained : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
     end_valid |-> ((end_row - drain_row_next) <= 9'd127));

On the unchanged RTL it failed in all 30 failing runs of p01a when they were
run again with ``+keep_going``, and in no passing run (run p01g). Seed 3 at
level 1 stops on it at 12578 ns, before the bench's check at 12579.672 ns. A
first form that compared against ``drain_row`` missed 17 of the 30, because the
row is often issued in the same cycle that registers the end. With the change
it never failed (run p01h).

The runs before and after the change are compared below. Each cell gives the
failing runs of 30.

==========  ===========  ===========  ===========  ===========  ===========
Period      Level 1      Level 2      Level 3      Level 8      Reset (64)
==========  ===========  ===========  ===========  ===========  ===========
1.176 ns    14 / 0       2 / 0        1 / 0        0 / 0        0 / 0
1.052 ns    5 / 0        4 / 0        4 / 0        0 / 0        0 / 0
==========  ===========  ===========  ===========  ===========  ===========

The first figure of each cell is run p01a and the second run p01d. At 1.176 ns
the unchanged RTL failed 17 of the 90 runs at levels 1 to 3, and 13 at
1.052 ns.

The four-state simulator does not fail seed 3 at level 1 (run p01c). Its run
differs from Verilator's from the first part on, with the first beat accepted
at clock edge 310 instead of 311 and 3 stalled cycles in part 0 instead of 319,
so a seed does not give the same traffic in both simulators. It failed 15 of
the 90 runs, 10 at level 1, 2 at level 2 and 3 at level 3, on documents 23, 65
and 66 with the same message. With the change all 90 passed (run p01e), and with the change and the
assertion as well (run p01h).

All eight runs of the default list passed with the change and without it, in
both simulators (runs p01d, p01e and p01f). In Verilator every ``FIGURE`` line was
the same with and without the change (workload 3,470 cycles at 8.000 indexes a
cycle, patch latency 7). The only difference in the logs was the record count
of ``test=pressure/seed=2/drain=2``, 1,632 instead of 1,641, because a held
row lets a few more starts complete in place.

6. Not run and weaknesses
=========================

* The change is not applied on this branch. The function checks of the
  sign-off command (design, bench, coverage, mutants), ``make ci``, the two
  formal proofs, the equivalence proof, the protocol models and the gate-level
  runs were not run on it.
* An RTL change needs synthesis, layout and sign-off again for A, and B and C
  follow from A by ECO. None of that was done.
* The four-state simulator was not run at 1.052 ns.
* Only seeds 1 to 30 were run. Levels 8 and 64 passed in these runs, but the
  hazard does not depend on the level, and a waiting record at the wrong
  cycle would trigger it at any level.
* The bench's own run list does not reach the failure, so the sign-off bench
  check passes on the faulty RTL. A run such as
  ``test=pressure/seed=3/drain=1`` would catch it in Verilator, but not in the
  four-state simulator.
* No RTL assertion of the unchanged design checks that a document end names a
  row still in the window. The assertion of section 5 is not applied on this
  branch either.

7. Change
=========

Commit 46161ed applies the change of section 5 with its assertion. The
settled test reads ``window_rows[8:1] != 0`` (two committed rows or more),
which is the same function as ``window_rows != 1`` beside ``row_available``
and gave the smaller block at synthesis (below). Commit c98de7f then lets a buffered completion of the
oldest row be written while the drain does not want that row, instead of
holding it until the row drains, and exports ``want_row`` to the completion
buffers for that. The runs below were made on both commits. The probe runs
used a copy of the bench in the build folder that sets ``m_tape_tready`` to 1
in one cycle of every *P* and can hold back an ``s_idx_tlast`` beat, and its
own case files. Neither is part of the repository.

=====  ==========  ==========================================================
Run    Commit      What ran
=====  ==========  ==========================================================
p01i   46161ed     ``make sim-verilator`` with the default list and
                   ``test=pressure/seed=3/drain=1`` and ``seed=6/drain=1``,
                   then seeds 1 to 30 at ``+drain=1``, 2 and 3, at 1.176 and
                   1.052 ns (200 runs)
p01j   c98de7f     the runs of p01i
p01k   c98de7f     the runs of p01i in the four-state simulator (``make sim``)
p01l   both        probe: three runs of documents that end in an empty end
                   beat, ``[[[1,...,1]]]`` and ``[1,...,1]`` of 32 entries and
                   a depth-4 array of 64 entries, at *P* = 1, 3, 5, 7 and 9
                   with the end beat on time or 40 cycles late, at levels 0
                   to 3, 64 and 120, and the first run at *P* = 1 to 9 with
                   every phase at level 1
p01m   8fdbf0c     the pressure runs of p01i in both simulators and the
                   probes of p01l, on the unchanged RTL
p01n   all three   probe: ``[[1,1,1,1,1,1,1,1,1,1``, 60 idle cycles, a beat
                   holding ``]``, 30 idle cycles, a last beat holding ``]``,
                   every ready at 1 and the reset level
=====  ==========  ==========================================================

Every run of p01i, p01j and p01k passed, and so did every probe of p01l. On
the unchanged RTL the two runs of 32 entries failed at levels 0 and 1 in 24
of their 40 settings, among them every setting with the late end beat, while
the run of 64 entries and the levels from 2 up passed. A failure reads:

.. code-block:: text

   BENCH FAIL pressure: document 0 beat 3: tlast 0, expected 1 (383.376 ns, clk edge 326)

With the assertion of section 5 added to the unchanged RTL, the late end beat
stops the probe at 427 ns on ``a_end_row_not_drained``, and the case with
*P* = 3 at phase 1 stops at 380 ns, before the bench's own check.

The first ``]`` of run p01n completes a start in row 0, the oldest row of the
window, into the buffer of bank 1. On 8fdbf0c and 46161ed the entry waits
there until the row drains at the document end and ``PATCH_LATENCY_MAX``
reads 0. On c98de7f it is written to bank 1 seven cycles after its beat was
accepted and the register reads 7. With the buffer's old term put back into
c98de7f, the run stops on the new assertion
``a_written_while_drain_idle``, and with the drain row's term taken out, the
default list stops on ``a_write_before_issue``.

The table gives the failing runs of 30 before and after the change. The first
figure of each cell is run p01m and the second run p01j or p01k.

============  ==========  ===========  ===========  ===========
Simulator     Period      Level 1      Level 2      Level 3
============  ==========  ===========  ===========  ===========
Verilator     1.176 ns    14 / 0       2 / 0        1 / 0
Verilator     1.052 ns    5 / 0        4 / 0        4 / 0
Four-state    1.176 ns    10 / 0       2 / 0        3 / 0
Four-state    1.052 ns    9 / 0        3 / 0        1 / 0
============  ==========  ===========  ===========  ===========

The ``FIGURE`` lines of the default list did not change (workload 3,470
cycles at 8.000 indexes a cycle, patch latency 7). The record count of
``test=pressure/seed=2/drain=2`` is 1,632, as in run p01d. The record counts of
the 90 runs at 1.052 ns were the same on both commits.

``make model`` gives the message model the issue rule, and it passes with
it. Without it, the forced drain takes the last row of a document before the
document ends (*Tape Window Protocol Models*, section 5.3). ``make proofs``
passes ``drain_issue``, ``regs_config`` and ``mutant_27`` and their broken
copies. The job ``mutant_106`` fails on c98de7f: with the buffer's new term, a
completion of the oldest row is written while an empty-document beat waits in
the issue stage, and the mutant holds it back (``take`` differs at step 5).
The mutant therefore is no longer equivalent to the design, and the job stays
in the target as a failing proof.

Synthesis (``make synth``) gives these figures. Each area includes the
6,329.3 um2 of the 18 macros.

=========  ========  ===========  ======================
Commit     Cells     Area (um2)   Clock missed by (est.)
=========  ========  ===========  ======================
8fdbf0c    69,209    15,543.3     10 ps
46161ed    70,156    15,586.2     5 ps
c98de7f    69,379    15,546.0     8 ps
=========  ========  ===========  ======================

The change itself is small. ``jtb_tape_drain`` synthesized alone grows by
0.4 um2 with the first commit. The whole block moves far more with the form of
the logic. Eight forms of the final change, which differ in how the settled
test is written, whether the level is gated and which drain signal the
buffers take, synthesized between 15,546.0 and 15,621.4 um2, and the form
committed in c98de7f is the smallest of them.

Not run: ``make ci``, the equivalence proof, the function checks of the
sign-off command, the gate-level runs, layout and sign-off of A, B and C.
The bench of the repository still does not reach a late empty end beat or
the buffered completion of the oldest row, which the probe alone covered.
