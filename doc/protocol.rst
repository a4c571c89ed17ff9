..
   ============================================================================
   protocol.rst : model checking of the tape window
   ============================================================================

=================================
Tape Window Protocol Models
=================================

1 Design
========

The ordering rules of the tape window and the stack spill and refill are
checked in two Murphi models in ``protocol/``. Both are explicit-state models
run with rumur. ``make -C protocol`` (target ``all``) builds each run, compiles
the verifier with ``-O2 -mcx16``, cuts it off after 300 s and prints one
result line per run. It fails when any run gives a result other than the one
expected.

``tape_messages.m`` is the message model. Every step is one message: a tape
token, tlast, a row commit, a bank buffer write, a drain, a record moving to
the output register, or the DMA accepting a tape beat or a record. A
completion is routed to the staging merge, its bank buffer or the record path
in the step of its close. A message that its receiver does not expect in its
current state (a merge onto a slot that holds no open start, a bank write onto
a drained row, a commit onto an occupied row) is an error.

The drain step takes the oldest committed row when its document has ended, or
when the window holds more than ``DRAIN_LEVEL`` rows or a record waits
(``FORCED_DRAIN``) and the row is settled. A row is settled when another
committed row follows it or the row being filled holds entries, which is the
issue rule of the RTL (``ROW_SETTLED``). A record counts as waiting from the
step that makes it until it moves to the output register. The RTL clears its
wait a few cycles after the target beat is accepted and issues rows while
earlier ones are still in its output pipeline, which has room for several
beats where the model has one, so the model forces the drain at least as
often as the RTL.

A full record path holds close tokens only (``CLOSE_HELD``), because no other
token makes a record. Scalars, starts and tlast pass it, as an event beat
without a close passes the full record buffer of the RTL.

``stack_pipeline.m`` is the cycle model. One rule firing is one clock cycle,
with the beat, tlast, ``m_tape_tready`` and ``m_patch_tready`` chosen freely
in every cycle. It holds the stack window, the spill register, the single-port
stack banks, the staging rows, the tape window with its per-bank completion
buffers, the drain, the record buffer, the patch queue and both output
registers. The only stalls and bypasses in it are the one-cycle refill stall,
the staging merge, merge on drain and the queue bypass. The spill forward is a
constant (``FORWARD``) and is off in the design.

2 Checks
========

Both models check the properties in the table below on every reachable state.

================== ==========================================================
Property           Check
================== ==========================================================
Ownership          Every tape slot reaches the DMA once. A start arrives final,
                   or as a placeholder followed by exactly one record.
Data               A final start has been closed. Every entry and record
                   carries the slot it was made for. Each stack entry popped
                   or refilled equals the entry pushed at that level.
Order rule 1       A record is accepted only after its placeholder.
Order rule 2       A tlast beat is accepted only when its document has no
                   record outstanding.
Order rule 3       Records are accepted in close order (message model only).
Last row           The last row of a document drains only after its tlast.
Deadlock           Message model: from every state all documents can still
                   leave. Cycle model: a row that is due to drain waits at
                   most 6 cycles in which both DMA links are ready.
Stack banks        No stack bank is read and written in one cycle.
================== ==========================================================

The wait limit of 6 cycles is the longest wait that the cycle model reaches
(a limit of 5 fails). A row is due when its document has ended or the window
holds more than ``DRAIN_LEVEL`` rows. Completions are held in a bank buffer
only while their row is committed, so they never wait longer than their row.

Every check was seen to fail once on a changed copy of a model. Merge on drain
taken out gives an order rule 2 error, the rule 1 gate taken out gives an
order rule 1 error, the rule 2 gate taken out gives an order rule 2 error, and
a wait limit of 5 gives the wait error. The issue rule taken out gives the
last-row error, both with the forced drain and with the level alone at a
drain level of 0, and closes let through a full record path give a record
path overflow. These three runs stay in the target as expected
counterexamples.

3 Sizes
=======

The models are scaled so that two lanes stand for eight. A row is two slots in
two tape banks, a beat carries two tokens and the stack is interleaved over
two banks. The sizes of each run are given below.

=============================== ========= ====== ===== ====== ====== =======
Run                             Window    Tape   Drain Bank   Record Queue
                                (levels)  rows   level buffer buffer
=============================== ========= ====== ===== ====== ====== =======
``messages``                    n/a       4      2     1      2      n/a
``messages_forced_drain``       n/a       4      2     1      2      n/a
``messages_unsettled``          n/a       4      2     1      2      n/a
``messages_level_0``            n/a       4      0     1      2      n/a
``messages_level_0_unsettled``  n/a       4      0     1      2      n/a
``messages_close_unheld``       n/a       4      2     1      2      n/a
``pipeline_w4``                 4         4      2     1      4      2
``pipeline_w2``                 2         4      2     1      2      2
``pipeline_w2_forward``         2         4      2     1      2      2
=============================== ========= ====== ===== ====== ====== =======

The message runs differ in their constants. ``messages`` has no forced drain,
``messages_forced_drain`` and ``messages_level_0`` have it with the issue
rule, ``messages_unsettled`` has the forced drain without the issue rule, and
``messages_level_0_unsettled`` has neither. A drain level of 0 is outside the
range that ``CTRL`` gives the core, and those runs show the level's share of
the rule. ``messages_close_unheld`` has the forced drain and lets closes pass
a full record path.

A window of 2 levels at two lanes is the scaled window of 8, and a window of 4
is the scaled window of 16. The stack is 2 levels deeper than the window, so a
beat can spill up to two levels and a later beat can refill them. The message
model runs two documents of up to 6 entries each, and the cycle model makes up
to 16 entries in any number of documents.

4 Results
=========

The results below are from ``make -C protocol`` on one core.

=============================== =============== ========== ====== =================
Run                             Expected        States     Time   Result
=============================== =============== ========== ====== =================
``messages``                    no error        755,565    10 s   fails, deadlock
                                                                  (section 5.2)
``messages_forced_drain``       no error        805,611    11 s   passes
``messages_unsettled``          last row early  52,891     0 s    last row found
                                                                  (section 5.3)
``messages_level_0``            no error        1,829,173  23 s   passes
``messages_level_0_unsettled``  last row early  154        0 s    last row found
``messages_close_unheld``       overflow        254,661    2 s    overflow found
``pipeline_w4``                 no error        142,594    30 s   passes
``pipeline_w2``                 DR-7 collision  124        0 s    collision found
``pipeline_w2_forward``         no error        91,467     23 s   passes
=============================== =============== ========== ====== =================

The ``messages`` run stays in the target as a listed miss, so ``make -C
protocol`` fails until the record path deadlock is resolved in the
specification.

5 Counterexamples
=================

5.1 Refill meets spill (DR-7)
-----------------------------

At a window of 2 without the spill forward, three beats reach the collision of
design review finding DR-7. The beat ``[[`` fills the window. The beat ``[]``
spills level 0 to stack bank 0 in the next cycle. The beat ``]]`` needs level
0 back, and its refill read falls in the cycle of that spill write on the same
single-port bank. With the forward the refill takes level 0 from the spill
register and no error is found. At a window of 4 without the forward no beat
can refill a level spilled in the cycle before, so the design's window of at
least 16 needs no forward. The testbench case at full size is eight ``[`` in
one beat at a full window of 8, then ``[]]]]]]]``, then ``]]]]]]]]``. At the
design's window of 16 the same beats must run with no stall beyond the one
refill cycle.

5.2 Record path deadlock
------------------------

The message model deadlocks under the rules of the specification. The run
takes these steps.

1. Document 0 is ``[ ] [ [ ] ]`` (rows of two). The two starts of its second
   row are closed after that row committed and fill the bank buffers of banks
   0 and 1.
2. Document 0 ends. Document 1 opens ``[ [``, and that row commits while the
   buffered completions of document 0 have not yet been written or merged.
3. Document 1 closes both starts. Their bank buffers are full, so both
   completions go to the record path, where order rule 1 holds them until
   document 1's first row is accepted.
4. Document 1 opens once more. The record path is full and holds the close
   that would follow, so document 1 cannot end.
5. The oldest rows drain until the window holds ``DRAIN_LEVEL`` rows. Document
   1's first row is among them and its document has not ended, so it never
   drains, and the records never leave.

At full size the same loop needs the record buffer and the 256-entry patch
queue to fill behind a record whose row is one of the newest ``DRAIN_LEVEL``
rows. Records for drained rows (closes of deep nesting after a long run of
scalars) can queue behind such a record, so the loop looks reachable on valid
JSON, but no full-size sequence was run.

The ``messages_forced_drain`` run drains the oldest rows, whatever the drain
level, while a record waits, under the issue rule of section 5.3. It finds no
error. An alternative is to hold the front end when a completion for a
committed row finds its bank buffer full, instead of sending it to the record
path. That alternative was not modelled.

5.3 Last row drained before its document ends
---------------------------------------------

Without the issue rule the forced drain takes the last row of a document that
has not ended. The ``messages_unsettled`` run takes these steps.

1. Document 0 is ``1 [ 1 [ ] ]``. Rows 0 and 1 commit.
2. The first close completes the start in row 1 into the bank buffer of bank 1.
   The second close completes the start in row 0, finds that buffer full and
   becomes a record. Row 2 (both closes) commits.
3. The window holds 3 rows, more than the drain level, and row 0 drains and
   is accepted.
4. The record still waits, so rows 1 and 2 drain as well. Row 2 is the last row
   of document 0, which has not ended.
5. tlast arrives with no entries, and the document's last row has already left
   without it.

The RTL reached the same state at full size with an empty ``s_idx_tlast`` beat
after a full row (run record *p01: last tape beat without tlast at low drain
levels*). With the issue rule, row 2 stays while it is the only committed row
and the row being filled is empty. A record never needs such a row, because
its close lies in a later row, and ``messages_forced_drain`` finds no
deadlock. At a drain level of 0 the level alone drains the row in the same way
(``messages_level_0_unsettled``), and ``messages_level_0`` passes.

6 Decisions
===========

The specification leaves the points below open, and the models take the
choice that is listed.

========================================= ====================================
Point                                     Choice in the models
========================================= ====================================
Completion for a row that commits in the  It goes to the bank buffer, as for
same cycle                                any committed row.
Completion for a row that drains in the   It goes to the record path, as for
same cycle                                a drained row.
Bank buffer entry whose row drains in     It is merged into the draining row
the cycle it would be written             and not written, so the drain never
                                          depends on a read of a word written
                                          in the same cycle.
tlast beat with no entries after a full   The full row becomes the last row
row                                       wherever it is, and it must not have
                                          drained.
Empty document                            One row with no entries.
Back-pressure from a full record path     Only a close is held. tlast and
                                          the other tokens pass, as an event
                                          beat without a close passes the
                                          record buffer.
Refill read levels                        The ``LANES`` levels below the
                                          window bottom.
Queue access with a record waiting on     The record is written into the
rule 1                                    queue, and the bypass is used only
                                          when the head may leave.
========================================= ====================================

7 Limits
========

The models leave out the following.

- Error documents. Every document is properly nested and closed at tlast.
- Element counts, classes, byte offsets, descriptor links and registers.
- The pipeline stages between the bracket matcher and the staging rows. The
  cycle model routes a completion in the cycle of its beat.
- Order rule 3 in the cycle model, where the record path is a FIFO.
- The message model has no cycle timing. Bank buffer writes may wait for any
  number of steps, which includes the full-rate case where every cycle
  commits a row.
- The cycle model stops making entries after 16 slots, so documents after
  that point are not explored.
- The cycle model drains for ended documents and the level alone, without the
  forced drain and the issue rule, which only the message model holds.
- The blocked drain of the earlier plan (rows waiting for buffered
  completions instead of merge on drain) stays inside the 6-cycle wait limit
  at a four-row window, because the back-pressure soon stops the commits and
  frees the bank write ports. The models therefore show that the design's
  rows drain, and do not show the earlier plan failing.
