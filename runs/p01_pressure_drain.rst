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
