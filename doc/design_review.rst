===============================================================================
Honesty-JTB Design Review
===============================================================================

1 Findings
===============================================================================

The plan was reviewed four times against the requirements by reading concrete
cases through it. The first review gave findings DR-1 to DR-11 and the second
gave cases R2-1 to R2-5, which changed the tape window, the port constraints
and the resets. The third review, of the plan for stepping C, gave findings
DR-12 to DR-16 on the spare cells and the clear-on-read marks, and the fourth,
of the plan for the fast grade, gave findings DR-17 to DR-20 on its budgets,
its sources, its clock gates and its power bound. The fifth, of the record
buffer whose places are counted by record, gave findings DR-21 to DR-25 on
the record path, and the sixth, of the second insert port of the completion
buffers, gave findings DR-26 to DR-29. Each row below gives the failing case, its severity, the fix in the
design or the reason for none, and the test or run that covers it. Bench runs
are named as the testbench selects them, and a part is one case inside a run.
The results of the bench runs are given in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Documents of 16 ``[`` then 16 ``]``, back to back. Each beat fills a
       row. All tape bank write ports then commit a row each cycle, and the
       patches of committed rows find no free cycle, giving 6.4 indexes a
       cycle. Repeats of 7 opens, three siblings of 8 opens and 8 closes, and 7
       closes, inside an array, give 7.5.
     - High
     - A patch for a committed row waits in a per-bank completion buffer and is
       written in a free cycle or merged into the row when it drains, so it
       never needs a write cycle (see R2-1 and R2-2 for the write-once scheme
       that came first).
     - Bench run ``review``, parts "DR-1 sixteen opens then sixteen closes" and
       "DR-1 siblings of eight inside seven", each at 8.0 indexes a cycle.
       Stack pipeline model.
   * - DR-2
     - 16 opens, 1,100 numbers, 16 closes. The 16 starts drained long before
       the closes, so 16 records arrive in two or three beats against an
       8-record buffer and a queue that takes a write every other cycle,
       costing about 14 stall cycles.
     - Medium
     - The record buffer holds ``STACK_WINDOW`` records behind a landing row
       of one beat, counted by record, and passes one a cycle. Queue writes
       take the port before reads (*Honesty-JTB Specification and Plan*,
       section 9.4).
     - Bench run ``review``, part "DR-2 sixteen opens around 1,100 numbers",
       and bench run ``record_rows``, part "seven closes, then one a beat",
       each with no input stall.
   * - DR-3
     - An empty queue, ``m_patch_tready`` high and a drained target. Eight
       stages to the buffer, a macro write, a macro read, an output buffer and
       the output register take 12 cycles, 13 with a refill.
     - Medium
     - A record bypasses the macros when the queue is empty. The bound is
       derived stage by stage for the three paths (*Honesty-JTB Specification
       and Plan*, section 9.7).
     - RTL assertion ``a_patch_latency`` on each uncontended patch. Bench run
       ``workload``, figure ``patch_latency_max``. Bench run ``review``, part
       "DR-3 drained targets on an empty queue".
   * - DR-4
     - Short documents of 17 indexes take 3 beats, 5.7 indexes a cycle.
     - Medium
     - None. Each document is sent in its own beats and costs at most one
       partial beat. Packing documents into one beat would put a restart of
       depth, stack and tape inside the same-beat forwarding, which is the
       critical path. The throughput target applies inside a document. Short
       documents dense in scalars are also held by the last transfers on the
       links (*Honesty-JTB Specification and Plan*, section 2.5).
     - Bench run ``review``, parts "DR-4 short documents within link capacity",
       at most one partial beat per document, and "short documents dense in
       scalars".
   * - DR-5
     - Two configuration writes leave the toggle at its reset value. A core
       reset alone clears the copy and the seen toggle, so nothing reloads and
       the core runs on defaults while ``CTRL`` reads back the written value.
     - High
     - After its reset the core requests a fresh copy until it has loaded one.
       After a reset of the register side it sends one update.
     - Bench run ``resets``: one and two writes before a core reset, a register
       reset alone, and a write while the core is in reset.
   * - DR-6
     - The core loads the status hold register and acknowledges, and ``rst_n``
       falls just before the ``reg_clk`` edge that samples the data. The reset
       clears the hold register inside the sampling window, and the read
       returns a mix of old and zero bits without READ_ABORTED.
     - Medium
     - The hold register has no reset and loads only outside reset. The
       interface specification gives the outcome of a read acknowledged before
       the reset and of one that was not.
     - Bench run ``resets``: a core reset in each of 12 ``reg_clk`` cycles of a
       status read.
   * - DR-7
     - A window of 12 levels, full. A beat ``[]]]]]]]`` spills a level and the
       next beat of 8 closes needs it back. Its refill read meets the spill
       write on the same single-port bank in the same cycle.
     - Medium
     - ``STACK_WINDOW`` is at least 16, where the two cannot meet (plan,
       section 9.1), so no spill forwarding is built.
     - Stack pipeline model at a window of 8 (collision) and 16 (none). RTL
       assertion ``spill_never_meets_refill``. Bench run ``review``, part "DR-7
       spill then refill at the window size".
   * - DR-8
     - ``[true,{}]`` sends no descriptor and no last transfer, so the
       converters credit the next document's scalars to it. A document whose
       record trails its last tape beat cannot be told from one without
       records.
     - Medium
     - Both links end each document with a last transfer, empty where nothing
       is left. The last tape beat waits until the records of its document are
       accepted. Records carry the document number.
     - Bench run ``review``, parts "DR-8 documents without scalars" and "DR-8
       records then none, patch back-pressure".
   * - DR-9
     - A 40 ps SRAM clock lead built from tree buffers at SS is about 24 ps at
       FF. SRAM hold slack is then +5 ps for A and 0 for B, and a lead large
       enough for B breaks the 80 ps skew cap.
     - High
     - No intended SRAM clock lead. A delay cell on each SRAM input. Hold in
       A is repaired to its 5 ps uncertainty with a margin in every stage
       (5 ps up to release 1.2 and 6 ps from release 1.3), and once more after routing with FF alone, where input paths
       read as sign-off reads them. The B ECO adds the hold cells that the
       10 ps of B need, to 7 ps of slack (*Honesty-JTB Specification and
       Plan*, sections 6 and 10.2).
     - Sign-off hold at SS and FF in the release run r25, at worst +10.9 ps
       at FF on the routed A database with 5 ps of uncertainty and +6.05 ps
       on B with 10 ps. The ECO placed 3 delay cells, because its own FF
       session read the A database at +6.72 ps under the B constraints, below
       its target of 7 ps. In the same run the own checks read a hold-buffer
       area of 3.41% on A and 3.38% on B, and a clock skew of 60.5 ps on
       both.
   * - DR-10
     - Port buffers, the clock tree, SRAM hold cells and timing repair take a
       netlist of 50,000 cells to 55,000 to 60,000 placed cells. Tap cells add
       about a point of utilization that the outline left out.
     - Medium
     - The growth is measured at the first placement and ``STACK_WINDOW`` is
       set for the placed count. Utilization counts cells, taps and macros.
     - Run r01: 73,517 cells at synthesis and 92,749 placed, and placement
       added 10.5% of cell area to the scan netlist. The planned size is
       corrected to the measured count of the release run r25 (69,103
       cells at synthesis and 101,232 placed in A), with the first estimate
       kept beside it (*Honesty-JTB Specification and Plan*, section 8).
   * - DR-11
     - After a finished document, a ``]`` at depth 0 reads a stack entry of the
       earlier document, and its patch can rewrite an entry of that document.
     - Low
     - An underflow is flagged and pops nothing.
     - Bench run ``review``, part "DR-11 underflow after a complete document".
   * - R2-1
     - Lap bit. A start is still open when its row drains in two laps in a row.
       Its slot is skipped in both, so in the later of the two laps the read
       side finds the word of two laps before, whose one-bit lap flag matches,
       and sends a stale entry as completed.
     - High
     - Each commit writes the whole row, with placeholders for open starts.
       Each slot is then rewritten in each lap, and no lap flag is kept.
     - Bench run ``review``, part "three laps of one slot, open while drained".
       Tape message model.
   * - R2-2
     - Blocked drain. A document of 16 opens and 16 closes followed by one-beat
       documents ``[[[[]]]]`` for hundreds of beats. Each beat commits a full
       row, so a completion in a bank buffer finds no free write cycle, and the
       rule that a row waits for its buffered completion stops all drains until
       the window fills and holds the input.
     - High
     - A buffered completion is merged into its row on the read side when the
       row drains, and a row does not wait for one.
     - Bench run ``review``, part "16/16 then one-row documents", at 8.0
       indexes a cycle. Stack pipeline model.
   * - R2-3
     - Port timing against insertion delay. Budgets taken from the clock pin
       ignore up to 350 ps of insertion at SS and less at FF. A tape output
       then has 1,176 - 35 - 650 - 350 = 141 ps for clock to output and the
       wire to the east edge, and no fixed latency is right at both corners.
     - High
     - Port delays are referenced to the mean clock arrival at the registers,
       which carries the insertion delay at every corner (*Honesty-JTB
       Specification and Plan*, section 4.2).
     - Constraints taken from the mean clock arrival. Sign-off sdc, slack and
       clocks checks (port budgets and port register skew) at every corner on
       the routed A and B databases of the release run r25, all passed. The
       port register skew of ``clk`` at SS was 23.0 ps on A and 23.0 ps on B,
       against a limit of 58.8 ps (run record *r25: release run of release
       1.3*).
   * - R2-4
     - A core reset of a few ``clk`` cycles during a status read. The core
       acknowledge is cleared before the register side sees it, and the reset
       is too short to show in CORE_IN_RESET. The core then answers the still
       raised request again, and the read returns values taken after the reset
       without READ_ABORTED.
     - Medium
     - The core reset must last at least 100 ns, which covers the synchronizers
       and a full four-phase round trip (*Honesty-JTB Specification and Plan*,
       section 4.3).
     - Bench run ``resets``: a core reset of the minimum length in each of 12
       ``reg_clk`` cycles of a status read, and both resets at the minimum
       length.
   * - R2-5
     - The first documents after a core reset run on the reset configuration.
       The copy returns to its reset value and the input opens at once, while
       the fresh copy requested after the reset arrives some ``reg_clk`` cycles
       later. With ENABLE written 0, documents are still accepted in that time.
     - Medium
     - The input stays closed during the core reset and until a fresh copy is
       loaded (CONFIG_LOADED). The same holds after a register reset.
     - Bench run ``resets``: the input checked closed after a core reset with
       ENABLE written 0, and in each cycle of a configuration transfer.
   * - DR-12
     - The released base holds no spare cells. No stage placed any, so the B
       database of release 1.2 offers none for a metal change, and placing
       them means placing A again.
     - High
     - Spares enter A at global placement in the release that brings C, and
       A and B are built again and signed off (*Honesty-JTB Specification and
       Plan*, section 11.2).
     - The whole sign-off of A and B with the spares in the release run
       r25, which passed on both (28 checks on A and 29 on B), and the frozen
       check of the base layers of C against that B, which passed in the
       sign-off of C in the same run. The release run r27 rebuilt A and B
       byte for byte and passed them and C again.
   * - DR-13
     - The locked testbench fails on C, where the marks clear on read, and its
       workload figure ``patch_latency_max`` reads 0.
     - High
     - The model is patched with the RTL and the bench, and the expected
       values of C are written under the build folder. The patched bench keeps
       the largest value over its reads and fails on a figure that differs
       from the model's.
     - The bench of the sign-off configuration of C in the release runs r25
       and r27, which passed in both. Bench run ``marks``, which reads each mark twice in one
       interval, printed ``BENCH PASS`` on the patched RTL.
   * - DR-14
     - Spares sized by a coverage rule alone overrun the area goal. With two
       flops a cluster takes 1.47 um2, and 35 to 40 clusters take 52 to
       59 um2.
     - Medium
     - Clusters hold no flop and only cells of the smallest drive, 0.627 um2
       each. The spare area is budgeted at 60 um2 at most, and the area goal is
       raised by that and no more (*Honesty-JTB Specification and Plan*,
       section 11.2).
     - The cell-area goal on A, B and C, and ``make check-spares`` with its
       area by region. In the release run r25 A took 12,627.7 um2 and B
       12,741.8 um2 against the goal of 12,760 um2, and ``make check-spares``
       passed on both with 49.53 um2 of spares.
   * - DR-15
     - Spare flops break the clock and scan checks, and they cannot be used in
       a metal change.
     - Medium
     - No flop in a cluster. A later change that needs state is made as a
       base-layer stepping.
     - ``make check-targets check-scan`` on A and B with the spares. In the
       release run r25 every one of the 16 targets and the scan check passed
       on both.
   * - DR-16
     - A register-side reset loses a peak that the core has already cleared,
       when it falls after the capture and before the register side takes the
       acknowledge.
     - Medium
     - The interface specification states the loss for that window
       (*Honesty-JTB Interface Specification*, section 7.5).
     - Bench run ``mark_resets``, which asserts the register reset in each
       ``reg_clk`` cycle from the request to the acknowledge of a read of each
       mark and checks exactly the outcome that the interface specification
       gives for that cycle (a drop for a reset first sampled at edges 0 to 2,
       an answer at edges 3 and 4). It printed ``BENCH PASS`` on the patched
       RTL in run c03, in the sign-off of C at commit 7d44cfc and in the
       release run r27, and
       ``make c-faults`` showed it failing on planted faults (run c03).
   * - DR-17
     - The plan scaled every core-clock port budget with the period. The
       tape and patch external delay of 650 ps is mostly a wire across the
       die, which does not get faster with the clock. Kept at 650 ps, the tape
       interface leaves 367 ps inside at 1.052 ns against 491 ps at 850 MHz,
       and the path from ``m_tape_tready`` to the enable of ``clockgate$_45``
       reads about -100 ps, not the -32 ps that a scaled budget gave.
     - High
     - The tape and patch budgets stay at 650 ps in the limits of the grade,
       and the index and descriptor budgets keep their share of the period
       (*Honesty-JTB Tape Builder: Specification and Plan*, section 12.1). The closure of the grade plans the ``m_tape_tready`` path at
       about -100 ps.
     - The sign-off slack check of ``signoff/jtb_fast.toml`` with the
       locked budgets, passed at +14.9 ps in run f07, and the grade's input
       path table (``runs/tables/input_paths_f07.txt``), in which
       ``m_tape_tready`` meets at +14.1 ps. The release run r27 rebuilt that
       layout byte for byte and passed it again.
   * - DR-18
     - A change of the RTL for speed would rebuild A, B and C. Computing the
       gate enable a cycle ahead needs ``m_tape_tready`` registered and a skid
       stage on 578 tape output bits, about 211 um2, against the 18.2 um2 that
       B has left under its cell-area goal, and C would land on new base
       layers.
     - High
     - A change of the RTL that the grade alone needs is a patch applied to a
       copy for its build, so the sources of A, B and C stay as they are, the
       locked bench runs unchanged on the patched RTL, and the patched RTL is
       the grade's equivalence reference. The grade closed without one.
     - ``make fast`` rebuilt the grade of run f07 byte for byte from
       the sources of A at commit c8a4879, with no patch, and A and B were
       rebuilt byte for byte as in run r25 at commit 7d44cfc. The equivalence
       and bench checks of the grade's sign-off passed in run f07, and
       again in the release run r27, which rebuilt all four layouts byte for
       byte from commit ede3379.
   * - DR-19
     - The plan asked for the gate's clock early. The enable of a gate is
       captured at its own clock pin, so an earlier gate clock loses slack one
       for one. Useful skew is bounded by the caps: A's clock pins span 268.2
       to 328.7 ps, so under 350 ps of insertion and 80 ps of skew about 19 ps
       is left, and a register's loop back to itself gains nothing from it.
     - Medium
     - The gates stand beside their enable logic in the region of the tape
       ready cone, so their enables meet at the gates' own clock pins. Hold
       multiplexers at the flops and gates cloned down the tree were tried and
       are not taken. Useful skew is planned at most 19 ps on pipeline paths
       only, and the loops are closed by threshold voltage, placement and
       sizing.
     - Runs f03 and f07, in which the enables of the gates fed from ports
       meet with the gates beside their enable logic. Runs f09 to f11, which
       built the grade, the hold multiplexer lever and the lever's layout half
       at one commit: the lever read +5.0 against +17.2 ps after the tree and
       13,551.8 against 13,215.7 um2 on the final layout, and neither lever
       build differed from the grade by more than the grade's own spread (run
       f13). Run f00, the clones on A's placement. No useful skew is used, and
       the tree of f07 holds 338.5 ps of insertion and 54.1 ps of skew.
   * - DR-20
     - With a power bound of 150 mW, the 142.1 mW of scaled power leaves
       about 8 mW. The whole 32% SLVT share adds about 1.2 mW at TT and 5%
       more cell area about 1 mW, so about 6 mW, a quarter of the power
       outside the macros, would pass unexplained.
     - Medium
     - The bound is 145 mW, derived from those three terms. Threshold
       voltage is bounded by the SLVT share, since power cannot bound it.
     - The power goal of ``signoff/jtb_fast.toml`` over the workload,
       passed at 142.4 mW in run f07 and again in the release run r27.
   * - DR-21
     - Fifteen drained closes in beats of 7 and 8, then a beat of eight closes
       whose starts lie in a row committed a beat earlier, one in each bank.
       All eight go to completion buffers, but a hold that counts the beat by
       its closes outside staging takes it as eight records and, in the
       review's cycle model, holds the next beat with a close for a cycle.
     - Medium
     - The hold counts the records of the beat being consumed exactly
       (*Honesty-JTB Specification and Plan*, section 2.5).
     - Bench run ``record_rows``, part "fifteen drained closes, then eight to
       the banks", with no input stall. The RTL that counted closes did not
       stall on it either (run record *d02: record buffer counted by
       record*).
   * - DR-22
     - 80 nests of 15 arrays, each with a number before the next, at nesting
       16. The port-conflict records target rows in the window, so each takes
       a write and a read of the single queue port, and they arrive faster
       than one every two cycles. The queue fills and the input stalls.
     - High
     - Each completion buffer has a second insert port, so starts two slots
       apart make no records (*Honesty-JTB Specification and Plan*, section
       9.3).
     - Bench run ``record_rate``, part "eighty nests of fifteen arrays",
       with no input stall and 1 record (35 stalled cycles and 453 records
       with one port, run record *d03: second insert port on the completion
       buffers*).
   * - DR-23
     - Units that each make one waiting port-conflict record for a later row
       than the last can need more than the 16 entries of the wait list, and
       the plan gave no rule for a full list.
     - Medium
     - A waiting record that finds the list full stays at the head of the
       record buffer until an entry leaves, which keeps order rule 1
       (*Honesty-JTB Specification and Plan*, section 2.5).
     - Bench run ``record_rows``, part "three hundred units of one waiting
       record", with no input stall.
   * - DR-24
     - At ``DRAIN_LEVEL`` 1, a document that repeats 15 opens, 16 numbers and
       15 closes drains every start before its close, and about two records a
       beat arrive against one a cycle.
     - Low
     - None. The throughput target holds at the reset value, and the plan
       gives the cost of low settings (*Honesty-JTB Specification and Plan*,
       section 9.6).
     - Bench run ``record_rate``, parts at drain levels 1, 8, 16, 32 and 64.
       Level 1 fails and is listed in ``signoff/pending``.
   * - DR-25
     - A beat of eight closes whose starts share a bank makes seven
       port-conflict records, not the four that the plan first stated.
     - Low
     - The plan gives the count (*Honesty-JTB Specification and Plan*,
       section 9.4, and DR-28). The 16 places still hold them inside the
       window.
     - Bench run ``record_rows``, part "sixteen levels of eight entries",
       with no input stall.
   * - DR-26
     - Groups of eight nests that close in one beat, with their starts four
       slots apart (``[[1],`` seven times, ``[[1]``, eight closes, nesting
       10) or eight slots apart (``[[[[1]]],`` seven times, nesting 12). A
       committing row takes the first port of two banks, the second port
       takes one more completion, and the other closes make port-conflict
       records for rows still in the window, 4 every 6 cycles or 6 every 10.
       They pass the single queue port at one every two cycles, so the queue
       fills and the input runs at 6 to 7 indexes a cycle at every drain
       level.
     - High
     - None in this release. Records for rows still in the window need a
       path that does not spend two cycles of the single-port queue macros
       on each, or a queue with a write and a read in every cycle.
     - Bench run ``record_spread``, which fails: 518 stalled cycles with
       1,601 records (6.58 indexes a cycle) for starts four slots apart and
       448 with 1,801 records (6.96) for eight. Bench run ``record_refill``,
       which fails: 128 nested arrays of three numbers stall the input 21
       cycles for 14 refills, at ``DRAIN_LEVEL`` 64 and 120. Both are listed
       in ``signoff/pending``.
   * - DR-27
     - The tape window rules sent every completion of a committed row to its
       bank buffer and made records only from a full buffer or a drained row,
       so they gave no record for a second completion of a bank in one beat,
       or for two completions with one free place.
     - Medium
     - The tape window rules give port-conflict records, and the completion
       buffer section gives the places of both ports and the staging merge
       on the first port's lane select (*Honesty-JTB Specification and
       Plan*, sections 2.4 and 9.3).
     - Bench runs ``review`` and ``bursts``, which failed on the buffer's
       assertions and on the order and tape checks when the second port was
       granted whatever the free places (run record *d03: second insert
       port on the completion buffers*). No part places three completions in
       one bank at 0, 1 and 2 free places on purpose.
   * - DR-28
     - A beat of eight closes whose starts share a bank whose buffer has one
       free place makes seven port-conflict records, and with no free place
       eight, not the six that the plan gave.
     - Low
     - The plan gives up to eight (*Honesty-JTB Specification and Plan*,
       section 9.4). The landing row holds eight and the hold counts them
       exactly.
     - Bench run ``record_rows``, part "sixteen levels of eight entries",
       with no input stall.
   * - DR-29
     - The second port adds a lane select and an input select to each
       buffer, and the plan gave no area for it against a cell area goal
       that A already misses.
     - Low
     - The plan's budgets give its synthesized area, 604.8 um2 and 8,027
       cells (*Honesty-JTB Specification and Plan*, section 8).
     - Run record *d03: second insert port on the completion buffers*, and
       the goals check of the release run.

2 Results
===============================================================================

All seven bench runs were run in the simulator at commit 0169b57 and printed
``BENCH PASS``: ``workload``, ``review``, ``pressure`` with seeds 1 and 2,
``errors``, ``registers`` and ``resets``. The workload printed
``indexes_per_cycle`` 8.000 and ``patch_latency_max`` 7. The parts of the
``review`` run that measure a rate are given below. The input counts as
stalled in a cycle in which a beat is offered and not taken.

==============================================  ========  ========  =====  =======
Part                                            Indexes   Cycles    Rate   Stalled
==============================================  ========  ========  =====  =======
DR-1 sixteen opens then sixteen closes          1,280     160       8.00   0
DR-1 siblings of eight inside seven             1,824     228       8.00   0
16/16 then one-row documents (R2-2)             2,432     304       8.00   0
DR-2 sixteen opens around 1,100 numbers         2,231     279       8.00   0
DR-4 short documents within link capacity       2,230     467       4.78   0
Short documents dense in scalars                1,098     235       4.67   16
DR-3 drained targets on an empty queue          8,500     1,067     7.97   1
DR-7 spill then refill at the window size       736       122       6.03   24
==============================================  ========  ========  =====  =======

The short documents run below 8 because each costs a partial beat and, when
dense in scalars, last transfers on the links. The DR-7 part stalls for its
refills. In the release run r18 the sign-off command ran all seven on the RTL
and, in its gatesim check, on the synthesized and the final netlist of each
stepping, and every run passed. Its ``review`` run on the RTL of each
stepping gave the indexes, cycles and stalled cycles of the table for every
part. At commit 594f628 the same ``review`` run had failed three parts (DR-1
siblings at 6.8 indexes a cycle, 16/16 then one-row documents at 6.1, and
short documents within link capacity with 45 stalled cycles). The early drain
for any waiting record and a deeper list of ended documents cleared them.

The runs ``marks`` and ``mark_resets`` of the patched bench of stepping C are
not among these results. In the sign-off of C in the release runs r25 and
r27 both printed ``BENCH PASS`` on the patched RTL, and the bench check of
each sign-off passed.
