===============================================================================
Honesty-JTB Tape Builder: Specification and Plan
===============================================================================

1 Design
===============================================================================

Honesty-JTB builds the tape of a stream of JSON documents. It sits behind one
structural-index stage of the parse accelerator and takes eight structural
indexes a cycle. Each index is given its nesting depth, the grammar is checked
against the enclosing container, brackets are matched on a stack of up to 1,024
levels, and a tape of 64-bit entries leaves on a 512-bit stream to DMA. Each
container start entry is back-patched with the tape index of its matching close
and its element count. Strings and numbers are announced to the converters on
two descriptor links. Configuration, error status and counters are reached over
a request and acknowledge register port.

The block is built as one flat level, module ``jtb``, in ASAP7. It runs at 850
MHz (1.176 ns) at the slow corner. Three steppings are delivered. Stepping A is
the signed-off database, and stepping B is an ECO script on the A database with
tighter hold and transition limits (section 10). Stepping C is a metal-only
functional change of the register port, built from spare cells on the B
database (section 11). A fast grade, a second product for a faster bin, is a
new layout of the function of A at 950 MHz (section 12). The ports, formats and
registers are given in the *Honesty-JTB Interface Specification*.

The performance targets below are judged by the testbench and by an RTL
assertion.

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Sustained throughput                   8 indexes a cycle while nesting stays
                                       inside the stack window
Stack refill                           at most 1 stall cycle per refill
Running depth                          updated every cycle from its last value
Patch latency, uncontended             at most 10 cycles (section 9.7)
=====================================  ==========================================

A document always starts on a new input beat and a new tape beat, and it
therefore costs at most one partial beat at each end. The throughput target
applies to traffic inside a document.

2 Units and pipeline
===============================================================================

2.1 Units
-------------------------------------------------------------------------------

The units are listed below in data-flow order. The first four form the front
end, which delivers one event beat for each accepted input beat. The tape
writer and the scalar router form the back end, which may hold the front end.

=============  ================  ==================================================
Instance       Module            Function
=============  ================  ==================================================
``u_in``       ``jtb_in``        Two-entry input skid buffer, cycle stamp counter
``u_depth``    ``jtb_depth``     Lane decode, depth prefix, running depth, running
                                 tape index and slot
``u_bracket``  ``jtb_bracket``   Stack window, same-beat forwarding, spill and
                                 refill, completed start entries
``u_grammar``  ``jtb_grammar``   Transition table per lane, error flags
``u_tape``     ``jtb_tape``      Staging, lane-to-bank crossbar, tape window,
                                 completion buffers, drain, record path
``u_router``   ``jtb_router``    Descriptor queue and the two links
``u_regs``     ``jtb_regs``      Register port, configuration and status
                                 crossings, counters
=============  ================  ==================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``jtb_stack_bank``, ``jtb_tape_bank``, ``jtb_patch_ram``, ``jtb_clock_gate``,
``jtb_sync`` and ``jtb_reset_sync``.

2.2 State loops and forwarding
-------------------------------------------------------------------------------

Three state loops must close in one cycle, because each beat starts from the
result of the previous one. They set the critical paths of the front end.

* The running depth. Each lane adds one for an open and subtracts one for a
  close, and a parallel prefix over the eight lanes gives each lane its depth.
  A close at depth 0 leaves the depth at 0 (clamped walk). The depth is 12 bits.
* The running tape index and the global slot. A prefix over the lanes that
  produce entries gives each entry its index. At a document start the slot is
  rounded up to a multiple of 8.
* The stack window with its element counts. A lane that starts an element adds
  one to the count of the enclosing container, and a close pops its entry.

Inside one beat a later lane may close, or add an element to, a container
opened by an earlier lane of the same beat. This same-beat forwarding compares
the container of each lane with all earlier opens of the beat in parallel and
keeps the latest hit, rather than passing a result from lane to lane.
Everything outside the loops is pipelined forward, and long paths are cut in
the RTL rather than left to synthesis.

2.3 Stack window, spill and refill
-------------------------------------------------------------------------------

Stack entry *d* is created by an open at depth *d* and holds the container
type, the element count and the tape index of the start entry, in the low 60
bits of a 64-bit word. The innermost ``STACK_WINDOW`` levels are held in flops.
Outer levels live in eight depth-interleaved stack banks, level *d* in bank *d*
mod 8 at row *d* div 8.

A beat whose deepest open would pass the window top spills the outermost levels
(up to 8, one to each bank) in the same cycle, without a stall. A beat whose
shallowest close would fall below the window bottom stalls the front end for
one cycle while up to 8 levels are read from the 8 banks at once. Because the
read is issued one cycle ahead, the refill costs one cycle. No beat needs both.

The window is emptied at each document start. Bank words are not cleared,
because a bank word is read only after it was spilled in the same document.
Opens at depth 1,024 or more raise the overflow error and are not stored, while
the running depth keeps counting. Nesting beyond 4,095 levels is outside the
specification. A close at depth 0 raises the underflow error and pops nothing.

2.4 Tape window
-------------------------------------------------------------------------------

Tape entries pass through a 1,024-entry window of 128 rows in 8 tape banks. Row
*r* holds global slots 8\ *r* to 8\ *r*\ +7 modulo 1,024, slot *j* of a row in
bank *j*. The rules below decide where the completed start entry of a close
goes.

* Staging holds the row being filled and the previous full row, which commits
  in the cycle after it was filled. A start closed while its slot is in
  staging is completed there (staging merge).
* A commit writes the whole row to all 8 banks. A start that is still open is
  written as a placeholder.
* A start closed after its row committed and before the row drained goes to
  the completion buffer of its bank (``BANK_BUFFER_DEPTH`` entries), which
  takes at most two such completions a beat. The entry is written to the bank
  in any cycle in which no commit uses that write port and the drain is not
  taking its row, or it is merged into the row on the read side when the row
  drains (section 9.3).
* A completion whose row has drained, or which finds its bank buffer without
  a free place or without a free insert port in its beat (a port-conflict
  record, section 9.3), goes to the record path as a patch record.
* Rows drain in order through one output register. The oldest committed row
  drains when its document has ended, when the window holds more than
  ``DRAIN_LEVEL`` rows, or early for waiting records (section 2.5). A drain
  reads all 8 banks at once, and the read side needs no crossbar.
* A full row can be the last row of its document while the ``s_idx_tlast``
  beat that ends the document is still to come with no entries, so the end is
  registered only after the row has committed. The level and waiting records
  therefore drain the oldest row only when another committed row follows it
  or the row being filled holds entries, because otherwise the row would
  leave with ``m_tape_tlast`` at 0.

The window is not written once per slot. A write-once scheme leaves an open
start out of its row commit and writes the completed entry later in the bank
cycle that the omission freed. It fails in two ways. A row that drains while a
start is open must tell a skipped slot from a written one, and a one-bit lap
flag repeats every second lap, so a slot skipped in two laps in a row reads the
word of two laps before as valid. The freed write cycle also lies in the past,
so under full rows the completion finds no free cycle and its row cannot drain
(*Honesty-JTB Design Review*, R2-1 and R2-2). Writing the whole row with
placeholders rewrites each slot in each lap, and the read-side merge lets a row
drain while its completion still waits in a buffer.

2.5 Record path, back-pressure and descriptor links
-------------------------------------------------------------------------------

Records enter a landing row of 8 places, which holds the records of one
consumed beat by lane. In the next cycle the landing row moves whole into a
record buffer of ``STACK_WINDOW`` places, where the record of rank *k* in the
row takes the *k*-th place after the tail. Places are therefore counted by
record and not by beat. When the buffer is empty, the lowest record of the
landing row is the head record and can leave in that cycle. The buffer feeds a
patch queue of two 256x64 macros, which hold the low and high halves of a
record at one address, and passes one record a cycle. The macros are
single-ported, and writes take the port before reads. When the queue is empty
and the target beat of the head record has been accepted, the record bypasses
the macros into the ``m_patch`` output register. A record whose target beat is
still in the window enters the queue as well. Its queue address then waits in a
list of 16, and the queue is not read past it until the target beat has been
accepted (order rule 1). A waiting record takes no entry when the last entry of
the list still waits for the same or a later row, because the queue cannot be
read past that entry before the record's own target has been accepted. The
closes of one nest make their records in falling row order, so a nest takes one
entry. An entry leaves the list as soon as its target beat has been accepted. A
waiting record that finds the list full stays at the head of the record buffer
until an entry leaves.

The oldest rows are drained early, whatever ``DRAIN_LEVEL`` says, while any
record waits for its tape beat. Without this, a record held by order rule 1
inside a document that has not ended, with the window at or below
``DRAIN_LEVEL``, stops the block. The protocol model shows this loop on the
rules without the early drain (*Tape Window Protocol Models*, section 5.2).
The early drain also frees completion buffer places by merge on drain, so it
is not put off until the record buffer is full. Put off that far, it lets the
bench part "DR-1 siblings of eight inside seven" stall for 3 cycles.

The early drain keeps back a lone committed row while the row being filled is
empty (section 2.4). This cannot stop the record path, because a record for a
row comes from a close in a later row, which holds entries in the row being
filled or has committed behind it. In the message model every document
leaves under this rule, and without it the last row of a document drains
before the document ends (*Tape Window Protocol Models*, section 5.3).

The front end is held, and no token moves, while the window holds 124 rows or
more, while more than 61 of the 64 places for ended documents are taken, while
a descriptor queue cannot take a full beat, or while the event beat of the
next cycle has a close and the landing row of that cycle could not move on.
The match stage shows that close one cycle ahead, so beats without a close
pass a full record buffer. The landing row moves when the buffer has room for
all its records before the cycle's take, and the hold counts the records of
the beat being consumed exactly. The hold is a flop, set from back-end state
and the classes of the match stage, because it fans out to the whole front
end.

Strings and numbers are paired in tape order and the pairs alternate between
the two links, each link with a separate queue. On valid JSON at most 4 scalars
arrive in a beat, and the two links carry 4 a cycle, so inside a document they
do not limit throughput. Each document end adds a last transfer on each link. A
link then carries up to *P*/2 + 1 transfers, rounded up, for a document of *P*
pairs, and a document of *B* beats is held by the links only when it has more
than 4\ *B* - 3 scalars. One-beat documents with two or more scalars therefore
run below 8 indexes a cycle, which the throughput target of section 1 does not
cover.

3 Memories
===============================================================================

Eighteen kit macros of the ASAP7 platform are used. They are listed below.

===========  =====  ======================  ==============  ===================
Use          Count  Macro                   Size (um)       Ports
===========  =====  ======================  ==============  ===================
Stack banks  8      ``fakeram7_128x64``     16.72 x 21.60   1 read-write
Tape banks   8      ``fakeregfile_128x64``  8.36 x 33.60    1 read, 1 write
Patch queue  2      ``fakeram_256x64``      16.72 x 42.00   1 read-write
===========  =====  ======================  ==============  ===================

The macros cover 6,541 um2. Their signal pins lie on M4 along one vertical
edge. The tape banks write whole entries, and their write mask is tied high.
The kit ships no usable behavioural model of these macros, and the project
keeps models of its making in ``macros/``. The models register read data at the
clock edge of a read and hold it otherwise, and the single-port macros read
before they write. The Liberty views give 218 ps clock to output and 50 ps
setup and hold on the inputs, and because they are typical views only, the
macros are timed with a 10% derate and figures that rest on them are estimates.

4 Clocks, resets and modes
===============================================================================

4.1 Clocks and modes
-------------------------------------------------------------------------------

Timing is signed off at SS, 0.63 V, 100 C for setup and at SS and FF for hold,
with 5% early and late derates on cells and nets. The clocks of each mode are
given below.

=====  ===========  ==========  ================  ===========  ===========
Mode   Clock        Port        Period            Setup unc.   Hold unc.
=====  ===========  ==========  ================  ===========  ===========
func   ``clk``      clk         1,176 ps          35 ps        5 ps (A)
func   ``reg_clk``  reg_clk     10,000 ps         35 ps        5 ps (A)
shift  both         clk,        10,000 ps each    35 ps        5 ps (A)
                    reg_clk
=====  ===========  ==========  ================  ===========  ===========

Stepping B raises the hold uncertainty to 10 ps in all modes. The two
functional clocks are asynchronous. Paths between them exist only at
synchronizer inputs and at held data qualified by a synchronized toggle or
level, and each such path is bounded to one core period (1,176 ps). In shift
mode ``scan_en`` is held at 1 by case analysis, and it is also the test enable
of all clock gates. The maximum transition is 140 ps for A and 100 ps for B.

4.2 Port budgets
-------------------------------------------------------------------------------

The external delays below are referenced to the mean clock arrival at the
registers of the block, not to the clock pin. The mean arrival carries the
insertion delay of the tree at every corner, and the neighbouring builders
balance their trees to the same insertion, so the budget seen at the port is
the one the neighbour uses (*Honesty-JTB Design Review*, R2-3). The time left
inside the block is the period less the external delay and the setup
uncertainty.

=================  ============  ==========  ===============  ================
Interface          Prefix        Edge        Outside (ps)     Inside (ps)
=================  ============  ==========  ===============  ================
Index stream       ``s_idx_``    west        470              671
Tape               ``m_tape_``   east        650              491
Patch records      ``m_patch_``  east        650              491
Descriptor links   ``m_desc``    north       530              611
Register port      ``reg_``      south       5,000            4,965
=================  ============  ==========  ===============  ================

The reverse handshake signals take the budget of their interface. The minimum
external delay is 0 on all ports. Each data and handshake output comes straight
from a flop placed next to its pin, so its inside budget holds one flop, its
clock-to-output and the wire to the pin. The specification gives no budget for
clocks, resets and scan ports.

Inputs are not registered at the pin. Each one passes logic before its first
register, and the ready inputs of the tape and the descriptor links take the
longest paths. The table below gives the worst setup path of each input or bus
at SS and its worst hold slack at FF on the A layout of release 1.3 (run record
*r25: release run of release 1.3*, table ``runs/tables/input_paths_r25.txt``).
Inside is the delay from the external delay to the register, and the slack is
what the budget leaves after it, the setup time and the clock of that register.

==================  ======  =====  ===========  ===========  ===========
Input               Budget  Cells  Inside (ps)  Setup slack  Hold slack
                    (ps)                        SS (ps)      FF (ps)
==================  ======  =====  ===========  ===========  ===========
``s_idx_tdata``     671     10     419.9        +184.6       +16.1
``s_idx_tvalid``    671     6      245.5        +248.2       +33.6
``s_idx_tlast``     671     5      206.9        +396.8       +25.2
``m_tape_tready``   491     8      291.0        +24.1        +22.9
``m_patch_tready``  491     3      154.4        +160.6       +28.3
``m_desc0_ready``   611     9      349.6        +172.7       +33.1
``m_desc1_ready``   611     10     388.6        +132.4       +41.5
``reg_req``         4,965   11     428.2        +4,496.3     +48.2
``reg_we``          4,965   11     401.5        +4,513.2     +38.3
``reg_addr``        4,965   13     449.8        +4,464.9     +20.1
``reg_wdata``       4,965   3      112.2        +4,804.9     +18.4
==================  ======  =====  ===========  ===========  ===========

The path of ``m_tape_tready`` to the enable of the clock gate
``clockgate$_45`` is the worst setup path of the block, at +24.0 ps in
sign-off. The worst hold slack of the block at FF (+10.9 ps) lies on a scan
path inside the record buffer, and the worst input is ``s_idx_tdata[49]`` at
+16.1 ps. Where sign-off times the same path, it reads it within 0.1 ps of the
table. The two resets pass one buffer each to their synchronizers.

4.3 Resets
-------------------------------------------------------------------------------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at
any time. Each passes a two-stage synchronizer in its own domain, and every
register is reset synchronously from the synchronized reset, because the scan
flops of ASAP7 have no asynchronous reset. The effect of each reset alone is
given in the *Honesty-JTB Interface Specification*, section 7.

Both resets must stay low for at least 100 ns with their clocks running, which
is 85 ``clk`` cycles and 10 ``reg_clk`` cycles. The length is set by a status
read in flight when the core reset starts. The register side must see the
reset, abort the read and take its request down before the core leaves reset,
or the core answers the request again with values taken after the reset. The
steps are given below with their worst-case times.

===================================================  =================  =========
Step                                                 Cycles             Time (ns)
===================================================  =================  =========
``rst_n`` through the core reset synchronizer        3 clk              3.5
Core reset through the synchronizer into             3 reg_clk          30
``reg_clk`` (CORE_IN_RESET)
CORE_IN_RESET seen in two cycles, read aborted       2 reg_clk          20
Request down and seen by the core                    1 reg_clk + 3 clk  13.5
Total                                                                   67
===================================================  =================  =========

The 100 ns minimum leaves 33 ns of margin over this sequence. A read in flight
is thus answered with its value or with 0 and ``READ_ABORTED`` before the reset
ends (*Honesty-JTB Design Review*, R2-4). The register reset passes its
synchronizer in 30 ns and reaches the core input gate in 3.5 ns more, which the
same length covers.

5 Floorplan
===============================================================================

5.1 Outline
-------------------------------------------------------------------------------

The outline is a rectangle at 52% utilization, counting cells, taps and macros
over the core area, and it is fixed at RTL freeze. The core area is the
synthesized cell area, grown by 10% for scan, port buffers, repair and taps,
plus the macro area, all over 0.52. The growth factor is checked at the first
placement (*Honesty-JTB Design Review*, DR-10).

The least width is set by the south macro row, which holds from west to east
the room for the corner pins, two stack pairs, the gap for the router, two tape
pairs and the patch-queue macro with its channel, and the east strip. The terms
are given below.

=========================================  ===================  ============
Item                                       Sum (um)             Width (um)
=========================================  ===================  ============
Clearance for the southwest pins           30                   30.00
Stack banks, two facing pairs              4 x 16.72 + 2 x 10   87.88
                                           + 1
Gap for the scalar router                  20                   20.00
Tape banks, two facing pairs               4 x 8.36 + 2 x 10    54.44
                                           + 1
Patch-queue macro and its channel          16.72 + 10           26.72
East strip and margin                      15 + 1               16.00
Least core width                                                235.04
=========================================  ===================  ============

The core width is the larger of this row and the width at an aspect ratio of
1.9, and the height follows from the area, rounded up to whole groups of 8 rows
(2.16 um). With the cell area first planned (7,500 um2) the row would have set
the width at about 235 by 117 um. The full RTL needs far more cells, so the
aspect ratio sets the width. The growth factor was first taken as 1.10, which
left the placed design at 52% and the routed one at 54.3% (run r06). It was
raised to 1.16, measured from the scan netlist to the routed layout, so that
the final layout lands at 52% (run r07). The outline is fixed at RTL freeze at
a core of 274.37 by 144.72 um and a die of 278.694 by 149.040 um. The final
layout of release 1.0 (run r11b) filled 52.4% of the core. Releases 1.1 and 1.2
keep the outline and recover cell area, so the final layout of release 1.1
(runs r13 and r14) fills 51.6%, and those of release 1.2 (run r15h) and
release 1.3 (run r25) 48.7%. The own checks hold utilization to at most 54%
from then on.

Every LVT cell of the kit may be used except the HB delay cells, which are kept
for hold repair. Until release 1.1 the fractional-drive cells (``*xp*`` and
``*x1p*``, 59 of the 212 LVT cells) were barred, on the belief that their pins
crowd the router. Run r15 freed them. Run r20 compared the first global and
detailed routes of the route stage with these cells free and with them barred
in synthesis and layout, from the same RTL (``scripts/cell_access.py``). Its
main figures are given below.

=============================================  ==============  ==============
Figure of run r20                              Free            Barred
=============================================  ==============  ==============
Congestion markers of the first global route   222             261
Markers of the first detailed route            3               1
Standard cells within 1 um of those markers    0               0
Standard-cell area of the final layout         12,607.4 um2    13,395.0 um2
=============================================  ==============  ==============

The first detailed route leaves its markers at one pin in both layouts
(``rdata_out[42]`` of the SRAM of tape bank 7), with no standard cell near, and
the route stage clears them by routing again. Barring the fractional-drive
cells adds congestion and 787.6 um2 of cell area, which misses the goal of
12,700 um2. No fractional-drive cell is therefore barred.

5.2 Regions
-------------------------------------------------------------------------------

Data flows from west to east along the middle band, and the macros line the
north and south edges beside the unit that uses them. The regions are given
below, west to east.

===============================  ============================================
Region                           Contents
===============================  ============================================
West strip, 20 um                Input skid buffer, lane decode, depth unit,
                                 next to the ``s_idx_`` pins
Southwest corner                 Clock entry, register port, reset
                                 synchronizers, scan pins
West half, middle band           Stack window, bracket matcher, grammar checker
West half, north and south       Stack banks, four on each edge
Middle, north edge               Scalar router and descriptor queues, next to
                                 the ``m_desc`` pins
East half, middle band           Staging, lane-to-bank crossbar, completion
                                 buffers, record buffer
East half, north and south       Tape banks 0 to 3 on the south edge, 4 to 7
                                 on the north edge
East end, north and south        Patch-queue macros, one on each edge
East strip, 15 um                Tape and patch output registers
===============================  ============================================

5.3 Macros and pins
-------------------------------------------------------------------------------

The kit macros have their signal pins on M4 along the west edge in orientation
R0. Macros on one edge stand in facing pairs, one in MY and its neighbour in
R0, so that their pin edges face each other across a channel of 10 um. No pin
edge faces the die edge. Each macro is moved right by less than one M5 track
until its pin column lies midway between two M5 tracks, because a router wire
along a pin column on a track shorts the pin vias. Macros sit flush with the
core edge, because rows narrower than 14 um beside a macro get no tap cells.
The placer keeps out of the pin channels, which are left for wires and for the
SRAM input delay cells.

Pins are placed by interface. The east edge carries 709 pins (tape and patch),
spread over M4 and M6 along its whole length, with tape entries 0 to 3 facing
the south tape banks, entries 4 to 7 facing the north ones and the patch record
between them. Along the core height of 144.72 um this uses fewer than one
track in five on either layer. The west edge carries the 291 index pins on M4 and M6,
and the north edge the 138 descriptor pins on M5 and M7, between the stack
banks and the tape banks. The register port, resets and scan pins lie on the
south edge near the southwest corner, and ``clk`` takes the corner itself on
M7. Signals route on M2 to M7, and the clock on M4 to M7.

6 Clock tree
===============================================================================

``clk`` enters at the southwest corner, where the chip clock spine ends. A
trunk of two large buffers, one at the pin and one at the die centre, is routed
on M6 and M7 at 0.16 um and double spacing. M6 and M7 offer no width between
0.032 and 0.16 um, so a double-width wire cannot be drawn there. A balanced
tree spreads from the end of the trunk to all flops and clock gates, and it is
built with a skew target of 60 ps to keep a margin to the limit. At the slow
corner the insertion delay must stay at or below 350 ps and the skew at or
below 80 ps, to balance with the neighbouring builders. ``reg_clk`` drives a
small separate tree in the southwest corner. Clock gates are ICGs with their
test enable on ``scan_en``. The 100 of the RTL stand behind
``jtb_clock_gate``. Synthesis adds more for enables shared by register bits,
364 for eight bits or more in release 1.1 and 389 for four bits or more in
release 1.2 (run r15h). The scan swap moves the test enable of
those from its tie cell to ``scan_en``.

The SRAM clock pins are taken off the clock net while the tree is built.
Afterwards each pin gets a buffer of its own, placed beside the nearest leaf
buffer of the flops that no clock gate drives and fed from the same net as that
leaf buffer, so that the pin takes the latency of the flops near it with no
intended offset. The buffer stays beside its leaf and drives the wire to the
macro. Moved a third of the way to the macro, it left that wire on the net of
the leaf level, whose slew reached 147 ps (run r10b). Each buffer already on a
net of the leaf level counts as 15 um of extra distance, which spreads the pins
over several nets. A pin more than 25 um from its leaf takes its buffer one
level higher, beside the driver of the leaf-level net, and a second buffer
beside the macro, so that the long wire carries one buffer input and the pin a
short wire. In the release run r25, 21 of the 26 SRAM clock pins have that
second buffer (clock tree log), and the 47 SRAM clock buffers are SLVT cells.
The long wires run on M6 and M7 at the trunk's width and spacing. Where the
wire from the higher buffer to the macro would be longer than 100 um, the pin's
buffers start one level higher again and a third buffer stands halfway down
the wire, which keeps the stage count of the flops: in run r29, before this
rule, a 144 um wire put the read clock of tape bank 6 at 352.9 ps, and a wire
made longer by the level alone, 223 um, broke B's 100 ps limit at the buffer
beside the macro (run record *r30: recovery margin, far SRAM clock wires and
release runs of the mended RTL*). In release run r32 five pins have the third
buffer.

Once the SRAM clock pins hang on their leaves, the tree stage shortens the
late branches in three steps (``flow/cts.tcl``). The builder's root buffer on
the port's net, which stands beside the first trunk buffer at the pin, is taken
out, because that stage of about 23 ps delays every sink. The cells on the path
of every sink later than 335 ps in the stage's own timer are sized up one step,
to BUFx16f and ICGx5 at most, and a buffer of the builder's that drives a single
load is taken out, in three rounds. A cell below which some sink lies within
25 ps of the earliest stays as it is, so that the skew does not grow from
below. A clock gate whose sinks are still late then moves onto the input net
of the buffer that drives it, latest gates first, at most two onto one net, and
only where its earliest sink stays 10 ps clear of the earliest sink of the tree.
The gates of a net whose pins then switch slower than 80 ps go back. The
builder hangs gates of 60 to 130 flops at the level of single flops and adds a
buffer level behind them, so these gates and the far tape banks' read clocks
held the latest pins: with the second insert port of section 9.3 the tree read
388.2 ps after routing (release run r36), and 342.3 ps with the three steps
(run record *r37: clock tree and grade closure, release run of the mends*).

The 50 ps hold time of the macros is met by a delay cell on each SRAM input and
not by a clock lead. A lead built from tree buffers shrinks from the slow to
the fast corner, and the ECO cannot change it with the tree frozen. The hold
check at an SRAM input at FF is worked below (*Honesty-JTB Design Review*,
DR-9).

=======================================  =========  =========  =========  =========
Term at FF (ps)                          Lead, A    Lead, B    None, A    None, B
=======================================  =========  =========  =========  =========
SRAM clock lead (40 ps at SS)            +24        +24        0          0
Flop clock to output                     +43        +43        +43        +43
SRAM hold time                           -50        -50        -50        -50
Hold uncertainty                         -5         -10        -5         -10
Clock derate                             -7         -7         -7         -7
Hold slack before repair                 +5         0          -19        -24
=======================================  =========  =========  =========  =========

A lead large enough for B would break the 80 ps skew cap. The SRAM inputs
number 1,372 (584 on the stack banks, 640 driven inputs on the tape banks and
148 on the patch queue). Tied inputs need no delay cell, so run r11b placed
1,324 of them at the tree stage, and 1,319 remain in its final layout. The HB
delay cells are released for this. The 1,319 HB1 cells of run r11b take 77
um2, 0.5% of the cell area. The ECO of release 1.0 still put a buffer before
1,263 SRAM inputs for the 100 ps transition limit of B (section 10.3).

Hold in A is repaired to the 5 ps uncertainty of its constraints with a margin
of 6 ps. The margin comes from the correlation of the flow's timing with
sign-off, endpoint by endpoint at FF. It was first taken on the final layout
of run r14, with every sign-off endpoint paired (``scripts/hold_endpoints.tcl`` and
``scripts/hold_correlation.py``, run record *r16: hold of A correlated in the
route stage's view*). At register and SRAM endpoints under 30 ps the flow read
at most 4.66 ps more than sign-off, both with SS and FF loaded together, as
the repair stages load them, and with FF alone. Paths from input ports read up
to 13.13 ps more with both corners loaded and at most 1.48 ps more with FF
alone, because the port delays refer to the register nearest the mean clock
arrival over the corners of the session. A 14 ps margin for every endpoint
would have cost 1,952 hold cells in the route stage alone (run r16b). So
every stage of release 1.2 repaired hold with 5 ps of margin, and a last stage
after routing (``flow/hold.tcl``) repairs hold once more with FF alone, where
input paths read as sign-off reads them. On the release layout of run r18 the
flow at FF read at most 3.21 ps above sign-off over the endpoints under 15 ps,
but 5.90 ps at one SRAM input that sign-off reads at +22.4 ps, so 5 ps did not
cover the whole 30 ps window there (run record *r18: release run of release
1.2*, section 4). From release 1.3 every stage, the last one included, repairs
hold with 6 ps of margin, the 5.90 ps of run r18 rounded up to the next whole
picosecond. Release 1.0 repaired A with 10 ps of margin,
which also covered the 5 ps by which B raises the uncertainty. From release
1.1 those cells are the work of the B ECO, which pays for them from setup slack
(section 10.2).

The trunk, tree and SRAM clock buffers are SLVT cells, and the flops and logic
stay LVT. With LVT clock buffers the latest pin was reached at 361.5 ps (run
r07b). The figures of the tree in the last two releases are given below, at SS
with derates over all 16,030 flop and SRAM clock pins of ``clk`` (own clock
check). Release 1.2 dropped 295 constant and equal flops (run r15h), and
release 1.3 adds the spare cells, which move the placement that the tree is
built on.

==================================  ==============  ==============
Figure at SS                        Run r25         Run r18
==================================  ==============  ==============
Latest pin (ps)                     328.7           328.2
Earliest pin (ps)                   268.2           277.5
Mean (ps)                           297.3           303.6
Skew (ps)                           60.5            50.6
SLVT clock buffers                  1,096           1,022
==================================  ==============  ==============

The SLVT clock buffers are 1.1% of the placed cells of run r25. The latest
pins are flops behind clock gates. The skew of run r25 lies 0.5 ps over the
60 ps that the tree is built for and 19.5 ps inside the cap of 80 ps. The tree
varies with the netlist. The same flow on the netlist with 295 fewer flops of
run r12c reached 356.8 ps, at the read clock of tape bank 7 behind two leaf
buffers in a row. The tree of run r15h held three leaf buffers that hang alone
behind another buffer, none of them among the latest. The margin of 21.3 ps to
the insertion cap in run r25 is therefore not a safe one, and the own target
check fails any layout over the cap (run record *r25: release run of release
1.3*).

7 Power grid and IR drop
===============================================================================

The grid is shown below by layer. The block pins of ``VDD`` and ``VSS`` are the
M7 straps. Each macro has its supplies as M4 bars across its width, and a macro
grid of M5 straps over it carries them up to the M6 and M7 straps of the core
grid.

======  ===========  ===========  ========================================
Layer   Width (um)   Pitch (um)   Use
======  ===========  ===========  ========================================
M1, M2  0.018        row          Rails along the standard-cell rows
M5      0.120        5.40         Straps over the core
M5      0.120        2.16         Straps over each macro
M6      0.288        5.40         Straps over the core and the macros
M7      0.544        10.80        Straps and block pins
======  ===========  ===========  ========================================

The vias between M6 and M7 use a cut pitch of 0.078 um, because the default via
arrays break the V6 spacing rule of the deck. The static IR drop must stay
under 3% of the supply on each rail, at the power of the workload run, with 4
mW added in each 256x64 macro and 2.5 mW in each 128x64 macro. The power
estimate is given below.

==============================  =============  ================================
Consumer                        Power (mW)     Source
==============================  =============  ================================
Patch queue, 2 x 4.0            8.0            specification limit
Stack and tape banks, 16 x 2.5  40.0           specification limit
Logic and clock tree            18.6           workload run, A of run r13
==============================  =============  ================================

The last row adds the registers (7.5 mW), clock tree and clock gates (5.8 mW)
and logic (5.3 mW) of the power check on the final A layout of run r13, at TT
over the workload run. The same check reads 109.9 mW for the macros, from the
internal power of their typical timing views at the workload's activity. The IR
drop check takes the macros at the specification's 48 mW above, not at that
figure, and was not run with it.

The macros alone draw 69 mA at the typical 0.7 V, and the 3% limit is 21 mV on
each rail. Drops add down a hierarchy. When this block sits in a chip, the
limit is shared between the chip grid that feeds the block pins and the block
grid below them. The block figure is measured from the block pins, and the chip
grid must keep its drop to those pins within what the chip leaves for it.

8 Budgets
===============================================================================

The budgets are given below with the figures of the final A layout of release
1.3, built by the release run r25, a clean ``make signoff`` of commit 30a5b86,
and beside them those of release 1.2 (run r18, commit 88fd304). Setup, hold,
areas and power come from the sign-off command's run on each layout, and the
cell shares from the own target check (run record *r25: release run of release
1.3*). The release run of release 1.4, r27, a clean ``make signoff`` of commit
ede3379, rebuilt this A layout byte for byte, so its figures are those of
release 1.4 (run record *r27: release run of release 1.4*).

=======================  ===============================  ==================  ==================
Item                     Budget                           Run r25             Run r18
=======================  ===============================  ==================  ==================
Cells, placed            first estimate 50,000, planned   101,232 routed      101,518 routed
                         size corrected to the measured   (69,103             (69,103
                         design                           synthesized)        synthesized)
Standard-cell area       at most 12,700 um2 from release  12,627.7 um2        12,607.4 um2
                         1.1, 12,760 um2 with the spare
                         cells from release 1.3 (first
                         estimate about 7,500 um2)
Core area                (cells, taps and macros) / 0.52  39,707 um2 at       39,707 um2 at
                         at RTL freeze                    48.7%               48.7%
Setup at SS              met with 35 ps uncertainty and   +24.0 ps            +24.6 ps
                         5% derates
Hold at SS and FF        met with 5 ps uncertainty        +10.9 ps at FF      +8.3 ps at FF
SLVT cells               at most 32% of cells             1.1%                1.0%
Hold buffers             under 10% of cell area, SRAM     3.41%               3.24%
                         inputs included
Power at the workload    at most 130.3 mW from release    127.1 mW            127.0 mW
                         1.1 (estimate, typical-only
                         SRAM views)
=======================  ===============================  ==================  ==================

The first estimate was a netlist of 50,000 cells, which port buffers (about
1,250), the clock tree (about 500), SRAM hold cells and timing repair would
take to between 55,000 and 60,000 placed cells (*Honesty-JTB Design Review*,
DR-10). The netlist itself came out at 73,517 cells in run r01, and placement
took it to 92,749. ``STACK_WINDOW`` already stands at its least value of 16,
and the function is kept whole, so the planned size is corrected to the
measured design. The first estimate of 50,000 is kept beside it in the table.

Release 1.1 took the cell area down by 2.2% and missed the goal of 12,700 um2
(run record *r12: standard-cell area recovery of A*). Release 1.2 takes it from
13,762.5 to 12,607.4 um2 on A (run record *r15: standard-cell area of A,
again*). The fractional-drive cells are free in synthesis and layout (section
5.1). Synthesis drops 295 constant and equal flops, gates enables of four bits
or more (489 clock gates with the 100 of the RTL), and runs at its highest
effort with an area goal. In release 1.2 every repair aimed at the 95 ps
transition target of the B ECO, and a recovery stage after routing sizes down
cells on paths whose setup slack at SS exceeds a margin, then 10 ps. Hold was
repaired with a margin of 5 ps and once more at FF alone (section 6). The goal
was met on both steppings, at 12,607.4 um2 on A and 12,637.4 um2 on B in run
r18. Scan flops still hold nearly half of the area, because the windows and
rows of the design are flops, and the run record *r15: standard-cell area of A,
again*, section 4, gives what a further cut would need.

Release 1.3 repairs A to its own transition limit (section 10.3) and adds the
spare cells of section 11.2, for which the goal is raised by 60 um2 to
12,760 um2. In the release run r25 A takes 12,627.7 um2 and B 12,741.8 um2,
18.2 um2 under the goal.

The mends of the release 1.5 RTL left A at 12,885.1 um2 in run r29, where the
router took the recovery stage back whole because one endpoint ended 0.4 ps
under the 10 ps margin. The margin is now 5 ps, which kept the recovery of the
same routed layout (12,758.7 um2), and in release run r31 A took 12,747.1 um2
(run record *r30: recovery margin, far SRAM clock wires and release runs of
the mended RTL*). The record buffer counted by record (section 9.4) adds 378.0
um2 at synthesis, and in release run r32 A takes 13,225 um2 and misses the
goal. B adds its transition buffers to that, many of them behind the delay
cells at SRAM inputs (section 6), and takes 13,333 um2 (run record *r32:
release run of the record buffer counted by record*). The second insert port
of the completion buffers (section 9.3) adds 8,027 cells and 604.8 um2 at
synthesis, 16,652.4 against 16,047.6 um2 (run record *d03: second insert port
on the completion buffers*), and takes the cell area further from the goal.
In release run r37 A takes 14,266 um2 and B 14,371 um2 (run record *r37:
clock tree and grade closure, release run of the mends*).

8.1 Cells by unit
-------------------------------------------------------------------------------

Synthesis is flat, so only the flops, the clock gates and the macros keep names
that carry their unit. Every other cell is given the unit of the nearest named
cell or output port in its fan-out, and a vote among the loads at that depth
settles a cell that feeds several units. The bracket unit hands its event beat
to the tape writer from registers, and the lane-to-bank crossbar behind them
belongs to the tape writer (section 2.1), so a rule by fan-out follows the RTL
boundary there. The flop counts and the totals are exact, but the split of the
logic is an estimate. Taken by fan-in instead, about 19,500 cells of run r18
would change unit, most of them from ``u_tape`` to ``u_bracket``.

The cells of each unit at synthesis are given below for the release runs r13
(release 1.1) and r18 (release 1.2), without the 18 macros. Logic counts
include the clock gates and the tie cells. The top level also holds the clock
gates that synthesis inferred, whose names carry no unit (364 in run r13 and
389 in run r18), beside the two reset synchronizers and the buffers of the tied
scan outputs. Units synthesized alone were last counted with the synthesis
script of release 1.0 (68,465 cells in all, within 10% of the attributed count
of every unit of run r11) and were not counted again. Release 1.3 changes
neither the RTL nor the synthesis, and the release run r25 gives the counts of
run r18 in every row.

=============  ======  ======  ======  ======  ======  ======
\              r13                     r18
-------------  ----------------------  ----------------------
Unit           Flops   Logic   Total   Flops   Logic   Total
=============  ======  ======  ======  ======  ======  ======
``u_in``       606     953     1,559   606     921     1,527
``u_depth``    1,271   2,166   3,437   1,234   2,107   3,341
``u_grammar``  134     651     785     98      543     641
``u_bracket``  3,549   15,738  19,287  3,522   17,976  21,498
``u_tape``     9,314   24,723  34,037  9,119   25,836  34,955
``u_router``   994     3,032   4,026   994     3,791   4,785
``u_regs``     530     1,242   1,772   530     1,177   1,707
Top level      4       631     635     4       645     649
Total          16,402  49,136  65,538  16,107  52,996  69,103
=============  ======  ======  ======  ======  ======  ======

Run r18 has 295 flops fewer than run r13, 37 in ``u_depth``, 36 in
``u_grammar``, 27 in ``u_bracket`` and 195 in ``u_tape``. It has 3,860 logic
cells more, yet synthesis reports 15,538.3 um2 with the macros against
16,847.8 um2 in release 1.1, since the fractional-drive cells are free and
synthesis aims at area (run record *r15: standard-cell area of A, again*,
section 2).

8.2 Cells added by layout
-------------------------------------------------------------------------------

Placed cells are counted as the stage metrics and the own target check count
them, with taps, fill and macros left out. Each placed cell of the final DEF
falls in exactly one class below, taken in the order of the table. A cell that
keeps its synthesized name stays in the first two rows, and the others are
known by the names that the flow steps give them. The scan enable tree and the
hold cells on scan paths are found by connectivity in the final netlist, as
the buffers fed from ``scan_en`` and the hold cells whose buffer fan-out ends
at SI pins alone. The tie cells are copied during placement repair, one for
each tied pin, and in run r13, 800 of them sat at SRAM pins.

===================================  ========================  =======  =======
Class                                Names                     r18      r25
===================================  ========================  =======  =======
Flops of synthesis, now scan flops   as synthesized            16,107   16,107
Other cells of synthesis             as synthesized            49,711   50,369
Tie cells copied for each tied pin   synthesized name, ``_N``  563      563
Port buffers                         ``input*``, ``output*``   1,214    1,214
Scan enable tree                     fed by ``scan_en``        1,604    1,603
Timing repair buffers and inverters  ``rebuffer*``             16,889   16,936
Logic remapped by timing repair      ``remap*``                3,257    2,370
Slew and load repair buffers         ``load_slew*``            5,784    5,187
Clock tree buffers                   ``clkbuf_*``              975      1,047
Clock trunk buffers                  ``clock_trunk_*``         2        2
SRAM clock buffers                   ``sram_clock_*``          45       47
Hold cells on scan paths             ``hold*`` ending at SI    803      738
Hold cells on functional paths       ``hold*``                 3,243    3,017
SRAM input delay cells               ``sram_hold*``            1,321    1,321
Spare cells                          ``spare_*``               0        711
Placed cells                                                   101,518  101,232
===================================  ========================  =======  =======

The scan swap adds no cell, because each flop is replaced in place by its scan
twin, and stitching removes the 16 buffers of the tied scan outputs. Scan adds
the scan enable tree and the hold cells on the paths from QN to SI, together
2,341 cells in run r25 against 2,407 in run r18. The timing repair buffers and
inverters are the largest class that layout adds, 16.7% of the placed cells of
run r25. Run r25 holds 597 slew and load buffers and 887 remapped cells fewer
than run r18, whose repairs of A aimed at 95 ps rather than 126 ps (section
10.3), and the spares stage adds 711 cells. The area of each class of run
r15h, whose final A layout run r18 built again byte for byte, is given in the
run record *r15: standard-cell area of A, again*, section 3. Both runs hold
6,249 tap cells, which are not counted.

The tables are written by ``scripts/cell_budget.py`` from the synthesized
netlist, the final DEF and the final netlist of each run, here on the build
folders of runs r18 and r25. The r13 columns of section 8.1 were written by it
on run r14, whose A layout is that of run r13.

9 Sizes and margins
===============================================================================

9.1 Stack window
-------------------------------------------------------------------------------

``STACK_WINDOW`` is 16. It must be a multiple of 8, because a spill or a refill
moves up to 8 levels, one to each bank. It must be at least 16 so that a refill
cannot read a level that the previous beat is spilling. Levels spilled by a
beat lie at least ``STACK_WINDOW`` levels below its deepest open. At most 7
closes follow that open in the same beat and 8 in the next, so the next beat
reaches at most 15 levels below it, which is inside a window of 16. With a
window of 8 the two meet on one single-port bank in one cycle, as the protocol
model shows at its scaled size (*Tape Window Protocol Models*, section 5.1). No
spill forwarding is needed at 16. Each further 8 levels would add 480 flops of
entries and widen the forwarding match, and the cell count is already over its
target (section 8).

9.2 Staging
-------------------------------------------------------------------------------

A beat of up to 8 entries touches at most 2 rows, the end of the row being
filled and the start of the next. Staging therefore holds 2 rows, the row being
filled and the row before it. A row that has been filled commits in the next
cycle, so a close in the following beat can still complete a start in it. Such
a completion is merged in staging, or into the commit write when the row leaves
staging in that cycle. Without that cycle, a container of up to 8 entries that
straddles a row boundary would always pass through a completion buffer.

9.3 Completion buffers
-------------------------------------------------------------------------------

A completion enters the buffer of its bank only when its row has committed and
not drained. It leaves in a cycle without a commit, by a write to its bank, or
at the latest when its row drains, because the read-side merge needs no write
port. The bank write lands one cycle after the entry leaves the buffer, so an
entry stays for the merge while the drain wants to issue its row, while the
row waits to be read and until the read row has been merged. A write in any of
those cycles would land after the bank read. The buffers see the drain's
decision without ``m_tape_tready``, which keeps the port off the take and the
write clock gates, at the cost of holding an entry while back-pressure stops
the issue.
Each bank takes up to two completions a cycle past staging, through two
insert ports of its buffer. The lane select of the first port also carries
the staging merge of a row that commits in that cycle into the commit write,
and then inserts nothing. Otherwise the first port takes the completion from
the lowest lane into the lowest free place. The second port takes the one from the highest other lane
into the highest free place. It needs two free places when the first port
inserts as well and one when the first port carries the commit, so the two
inserts never meet in one place. Any further completion for the bank in that
beat, or one that finds too few free places, goes to the record path, which
keeps the tape correct at the cost of a record.

Starts that lie two slots apart, as in arrays that each hold a number before
their inner array, use every other bank. A beat of eight closes of such starts
meets four banks twice, and the second port takes the second completion of
each. With one port these four went to the record path. Their rows were still
in the window, so the records waited in the patch queue (section 2.5) and
started the early drain, and later completions of the same nest then found
their rows drained and became records as well.

Entries from either port obey the same rules for the bank write and the
read-side merge, because both ports insert only completions whose rows have
committed and not drained, and an entry is written or merged by its row alone.
The bank write still takes one entry a cycle, the lowest valid one.

The need for places is the number of completions that a bank receives while
their rows wait to drain, less those written in cycles without a commit. Rows
commit in each cycle only while all eight lanes carry entries, which in valid
JSON happens only in runs of nested brackets, because a comma or a colon takes
a lane without making an entry. Because a bank holds one slot of each row, it
receives at most one completion for each row of the window. In the first
failing case of DR-1 (16 opens then 16 closes, repeated) each bank receives one
completion a document, and its row drains at the document end. One place
suffices there. Inside a long document rows stay until the window holds more
than ``DRAIN_LEVEL`` rows, and the need grows with ``DRAIN_LEVEL``.

``BANK_BUFFER_DEPTH`` is 4. A completion that finds its buffer full becomes a
record, and the early drain of section 2.5 then takes its row out at once, so a
full buffer costs a record and an early drain rather than a stall. Going from 6
places to 4 saved 2,774 cells at synthesis. At 4 places both failing cases of
DR-1 run at 8.0 indexes a cycle (*Honesty-JTB Design Review*, section 2).

9.4 Record buffer
-------------------------------------------------------------------------------

The record buffer holds ``STACK_WINDOW`` records in order, behind a landing row
of 8 places for the beat just consumed. Inside the window, a close makes a
record from a drained start only while that start is one of the open levels,
and a start opened later drains only after the window has taken
``DRAIN_LEVEL`` more rows. At the default level the closes of drained starts
therefore make at most 16 records in any 64 cycles, and the 16 places hold
them however the closes fall into beats (*Honesty-JTB Design Review*, DR-2).
The hold of section 2.5 counts the records of the beat being consumed, so it
stops a beat with a close only when more than 16 records could be kept after
the next cycle. Port-conflict records of section 9.3 add to these, up to eight
from a beat of eight closes whose starts share a bank, when its buffer has no
free place.

Port-conflict records target rows still in the window, so each one passes
through the patch queue, and the single port of the queue then spends a write
and a read on it. Such records can therefore pass at no more than one every
two cycles, and a document that makes them faster for longer than the 256
places of the queue can absorb stalls the input inside the window. The bench
run ``record_rate`` sends 80 nests of 15 arrays, each with a number before
the next. With one insert port on each completion buffer it made 453 records
and stalled the input 35 cycles. With the second port of section 9.3 it makes
1 record and runs without a stall. Nests that close together with their starts
four or eight slots apart still make such records faster than the port passes
them, and the bench run ``record_spread`` stalls the input 518 and 448 cycles
on two documents of this kind (*Honesty-JTB Design Review*, DR-26).

Records arrive faster than one a cycle only in runs of closes, from the port
conflicts of section 9.3 and from completions whose rows have drained. The
table gives the stalls of documents at ``DRAIN_LEVEL`` 64 with every output
ready, as the bench runs ``bursts`` and ``record_rows`` measured them on the
RTL of run d03. The last one nests 128 arrays that each hold a number before
the inner array, and its 14 refills cost at most one cycle each.

===========================================================  ======  =======  =======
Document                                                     Stalls  Records  Refills
===========================================================  ======  =======  =======
16 opens, 601 numbers and 16 closes, then 29 numbers         0       16       0
16 opens, 601 numbers, 7 closes in a beat, then one a beat   0       16       0
Six random documents nesting to 16 levels                    0       74       0
40 nests of 15 arrays, each with a number before the next    0       1        0
128 nested arrays, each with a number before the next        10      76       14
===========================================================  ======  =======  =======

The run ``bursts`` holds two deeper documents beyond the table, which it
prints only with ``+keep_going``, since a run stops at its first miss. In the
first, 128 nested arrays drain their starts behind 1,000 numbers, so each of
the 128 closes makes a record. In the second, each of the 128 levels holds
eight entries, so every close of a beat meets the same bank. Each refills 14
times, and the input stalls 49 and 40 cycles. Their records enter the patch
queue at one a cycle through its single port, while the closes come at eight
a beat. The refill target therefore holds on such documents only where the
record path can keep about as many records as the document has closes past
the window, up to 1,024 at the stack depth, against 24 places now. The bench
run ``record_refill`` nests 128 arrays that each hold three numbers before the
inner array, with four in the innermost. Its closes make 94 records, and its
14 refills cost 21 stalled cycles, at ``DRAIN_LEVEL`` 64 and at 120 alike,
although at 120 no row of the document drains for the level (*Honesty-JTB
Design Review*, DR-26).

9.5 Descriptor queues
-------------------------------------------------------------------------------

A beat holds at most 8 scalars, which make 4 pairs, 2 for each link, and a beat
that ends a document adds one last transfer on each link. A beat can therefore
add 3 transfers to a link. Each link has a queue of 6 transfers ahead of its
output register, and it holds the front end when more than 3 places would be
used after the current cycle. The other 3 places ride out short back-pressure
from a converter.

9.6 Drain level
-------------------------------------------------------------------------------

``DRAIN_LEVEL`` is set in ``CTRL`` and defaults to 64 rows, half the window. A
row that stays longer lets more starts complete in place rather than as
records, at the cost of buffer places (section 9.3). A setting of 0 acts as 1
and a setting above 120 acts as 120. The window holds the input at 124 rows,
which keeps room for the beat being consumed, a document end still being
registered and a row that a blocked read has not yet taken from its banks. The
cap of 120 keeps the drain level below that hold.

A low setting drains starts before their closes, which then make records,
and the record path passes one a cycle. A close makes a record from a drained
start only while that start is one of the 16 open levels of the stack window,
and a start opened later drains only after the window has taken
``DRAIN_LEVEL`` more rows, so the closes of drained starts make at most 16
records in any ``DRAIN_LEVEL`` cycles (section 9.4). From a setting of 16 up
the record buffer and the record path keep pace, and the setting does not
lower the input rate (*Honesty-JTB Interface Specification*, section 7.3).

9.7 Patch latency
-------------------------------------------------------------------------------

Patch latency is counted from the clock edge at which the input beat of a close
is accepted on ``s_idx`` to the edge at which its completed start entry is
merged in staging, written to its bank, merged into a draining row, or becomes
valid in the ``m_patch`` output register. The table counts each path stage by
stage from the RTL, without contention. A refill needed by the beat of the
close adds one cycle and is counted.

=========================================  ===========  ===========  ===========
Stage (edge at which it is done)           Staging      Bank write   Record
=========================================  ===========  ===========  ===========
Beat in the input buffer head              0            0            0
Lane decode and prefixes registered        1            1            1
Depth, index and slot registered           2            2            2
Same-beat match registered                 3            3            3
Event beat registered                      4            4            4
Merge, buffer insert or record buffer      5            5            5
Bank write register or ``m_patch``         --           6            6
output register
Bank written                               --           7            --
Refill of the beat of the close            +1           +1           +1
Total                                      6            8            7
=========================================  ===========  ===========  ===========

All three paths stay within 10 cycles. The workload bench run at commit 0169b57
read 7 cycles from ``PATCH_LATENCY_MAX``, the bank write path without a refill.
A merge into a draining row happens only when the bank write port was busy or
the drain already wanted the row, which is contention in both cases.
Contention also covers a hold of the front end by the back end, a wait in the
input skid buffer, a stall for the refill of another beat, and a wait in the
record buffer or queue. Each refill of a beat ahead stops the
whole front end for a cycle, so a close that waits in the skid buffer behind a
run of refilling beats can take more than 10 cycles, and such a patch is
outside the bound. Only patches without contention update
``PATCH_LATENCY_MAX``, and an RTL assertion checks each of them against 10
cycles. The RTL takes a patch as uncontended when no back-end hold and no
refill fell in the 15 cycles before it and its bank write or record left at the
first chance. This also leaves out the patches whose beat itself needed a
refill, and the refill row of the table is derived rather than measured.

10 B-stepping ECO
===============================================================================

10.1 Targets and limits
-------------------------------------------------------------------------------

Stepping B takes a hold uncertainty of 10 ps and a transition limit of 100 ps.
The ECO is a script on the signed-off A database with no RTL change. The clock
tree, the macros and the pins stay as they are. At most 3% of the placed cells
of B may be added, resized or moved. The sign-off goal takes the share as
100 x (added + resized + moved) / ``placed_cells``, where the placed cells of
the B sign-off report leave out taps, fillers and macros, so the limit is 3,083
changes at the 102,787 placed cells of the release run r25. The B netlist must be proved
equivalent to the A netlist, setup must stay met, and B has a separate
sign-off configuration with the same limits and a frozen table.

In release 1.0 (run r11b) A was repaired with 10 ps of hold margin, so the A
database met B's hold uncertainty and the ECO only mended 851 pins over 100 ps.
From release 1.1 A keeps only its own 5 ps margin (section 6), and the ECO
adds the hold cells that B needs, each paid from setup slack by the budget of
section 10.2. In the release run r25 the A database, timed with the B
constraints and the A parasitics one corner a session, showed a worst hold
slack of +6.72 ps at FF, under the ECO's 7 ps target at 3 endpoints, and 2,275
pins over 100 ps on 1,022 nets (ECO report before repair). The ECO added 1,555
cells, of them 3 hold delay cells, resized 33 cells and moved none. The B
sign-off read +21.3 ps of setup at SS and +6.05 ps of hold at FF (run record
*r25: release run of release 1.3*). In release 1.1 as first run (r13) the ECO timed SS and FF in one session, where the latency of the
reference pin of a port's budget took the SS value at FF. It read a port path
from ``m_patch_tready`` well inside its 8 ps target, and sign-off found it at
-0.13 ps (run record *b04: stepping B hold timed one corner at a time*).

The ECO works in plain steps. Each round finds the pins over the transition
target and the hold endpoints under the hold target in both modes, each mode
timed with its own B constraints. Each corner is timed in a session of its own,
as sign-off times it. The hold endpoints and the final check come from both
corner sessions, the chains back from an endpoint from the FF session and the
setup slack of the chain pins from the SS session. The cells of A stay locked
while new and resized cells are legalized, so no cell of A moves, and the
frozen table of the B configuration holds the placement of A too. A slew
report that cannot be read whole stops the ECO, and so does a B database that
misses setup, hold, transition, antenna or routing limits at the end
(run record *b03: the rewritten B ECO*).

Both B limits stand in the B constraints. The sign-off command takes the first
clock entry that matches, which is the included one of A, so its constraint
check holds B only to 5 ps of hold uncertainty and its transition bar comes
from the constraints. ``make signoff`` therefore holds the B constraints to
10 ps and 100 ps with the project's target check, which fails on a B
constraint set back to 5 ps and 140 ps (run r11).

10.2 Hold repair by setup budget
-------------------------------------------------------------------------------

Hold delay is placed where setup slack can pay for it. Adding delay at one pin
lowers the setup slack of all paths through it, so the pins on a hold path
cannot each spend their full setup slack. The budget is found with the method of
*Budget Management with Applications* (Chen, Bozorgzadeh, Srivastava and
Sarrafzadeh, Algorithmica 34, 2002). Section 2.2 of that paper defines how an
added delay changes the slack of the other vertices, and section 3.1 assigns
the budget over a maximum independent set of the transitive slack-sensitive
graph, which gives more total delay than spreading slack evenly along the
worst path. The weighted form of section 3.4 is used, with each pin weighted by
the number of failing hold endpoints that it feeds, so that one cell can mend
several short paths. Two chain pins count as related when one lies in the
fan-out cone of the other, as the timer traces it in either mode. The chain
edges alone are not enough, because a chain stops at a gate with two short
inputs, and a pin behind that gate can share a setup path with a pin of
another chain.

The repair works on the fan-in cone of each failing hold endpoint. A pin is a
candidate when its budget covers the delay needed. Among candidates, the pin
closest to the capture flop is preferred, because its delay reaches the fewest
other paths. The depth loop and the stack forwarding have little setup slack,
so their hold fixes go on capture-side branches that feed only the failing
flop.

The setup slack of a pin is the least over both modes, each timed with its own
B constraints, because a delay cell slows the pin in either mode. A pin with no
setup path in either mode gets no budget and never takes a cell, since an
unbounded slack would let any delay through.

The ECO repairs hold to 7 ps of slack at 10 ps of uncertainty. The target comes
from the B database of trial t1, whose A is repaired to its own limits, timed at
FF by the ECO's own corner session and by the sign-off slack check (run record
*b06: B hold target and the budgeted hold repair on a new A*, run b06a,
``make eco-hold-gap``). Every hold endpoint of both modes, registers, SRAM pins
and output ports alike, is paired with its sign-off slack by
``eco/hold_gap.py``, which stops on any endpoint that one side lacks. Over the
35,923 endpoints whose ECO slack lay under 30 ps, the ECO read 0.43 ps more
than sign-off on average and 6.81 ps more at most, at an SRAM write-data pin.
That largest difference, rounded up to the next 0.5 ps, is the target. Release
1.2 took 5 ps from the 4.59 ps of run b05a, on an A that was repaired to B's
transition target.

A run with a hold target of 8 ps on the A database of commit 3a76591 shows the
budget at work (run b06b). The ECO placed 55 HB1 delay cells, 54 of them in
round 1 at scan SI pins, each paid from setup budget, and placed none without
budget. It ended at +7.99 ps of hold and +9.95 ps of setup in its own view,
with 1,650 changes (1.61%). An endpoint that the budget cannot serve stops the
ECO. At 7 ps on trial t1 (run b06c) the ECO placed 3 delay cells and ended at
+7.12 ps of hold and +16.55 ps of setup in its own view. The release run r25
also placed 3 delay cells and ended at the same slacks in the ECO's view, and
sign-off read +6.05 ps of hold at FF.

The table gives the pairing of run b05a of release 1.2 by mode and endpoint kind. The
difference is the ECO slack less the sign-off slack, largest over the endpoints
under 30 ps.

=======  ============  =========  ============  ===========  ===========  ============
Mode     Endpoints     Paired     Under 30 ps   Difference   Worst, ECO   Worst,
                                                (ps)         (ps)         sign-off (ps)
=======  ============  =========  ============  ===========  ===========  ============
func     Registers     32,977     18,310        +4.15        +8.02        +7.22
func     SRAM pins     1,324      623           +4.59        +9.88        +7.81
func     Output ports  877        14            -10.53       +24.89       +36.54
shift    Registers     32,977     18,252        +4.15        +8.02        +7.22
shift    SRAM pins     1,324      623           +4.59        +9.88        +7.81
shift    Output ports  877        0             none         +31.64       +43.30
=======  ============  =========  ============  ===========  ===========  ============

10.3 Transition repair
-------------------------------------------------------------------------------

Nets with a transition between 100 and 140 ps in A must be mended. Such a net
is first split by a buffer near its far loads, and only then is its driver
upsized, because an upsized driver loads its fan-in further.

From release 1.3 A is repaired to its own limit of 140 ps with a margin of
10%, so every repair of A aims at 126 ps. B's 100 ps is left to the ECO, which
aims at its own target of 95 ps. The margin was first set on the release
layout of run r18, where the flow read the worst pins of the sign-off command
1.6 ps (SS) and 2.4 ps (FF) above sign-off and the ECO's own view lay up to
4.9 ps under it. On the A built to 126 ps the flow reads the transition of 54
pins at SS lower than sign-off, by 3.46 ps at most, so the margin of 14 ps
covers the gap four times (run r26, run record *r26: transitions of A against
sign-off*). A margin of 5% saved 39.5 um2 on A (run r26d), but the B built on
that A broke B's transition limit (run b07b), so the margin stays at 10%. In
release 1.2 the repairs of A aimed at 95 ps, a margin of 32%. With margins of
20% and 10% the ECO had added 1,442 to 1,591 cells (about 113 um2) to every A layout of run r15. The margin
of 32% grew A by 50.7 um2 and left the ECO 408 cells (27.5 um2), so B came out
35.6 um2 smaller (runs r15e and r15f).

The ECO of the release run r25 is compared below with that of the release run
r18. Slacks and the cell area come from sign-off in both runs, and the changes
from the B report of the sign-off goal.

====================================  ==================  ==================
Figure                                Run r25             Run r18
====================================  ==================  ==================
Slew margin of A                      10% (126 ps)        32% (95 ps)
Pins over 100 ps before the ECO       2,275 on 1,022      276 on 252 nets
                                      nets
Changed instances                     1,588 (1.54%)       412 (0.40%)
Hold cells added                      3                   0
Pins over 100 ps after the ECO        0                   0
Setup slack at SS                     +21.3 ps            +23.9 ps
Hold slack at FF                      +6.05 ps            +4.6 ps
Cell area of B                        12,741.8 um2        12,637.4 um2
====================================  ==================  ==================

In run r25 the ECO split 1,538 nets and upsized 33 drivers in its first round,
and three more rounds split 14 nets and upsized 16 drivers (ECO log). The cell
area of r25 holds the spare cells of section 11.2.

Most of the changes sit at SRAM inputs. In run r25, 1,298 of the 1,588 changes
lie in the pin channels of the macros, beside the delay cells of the SRAM
inputs. The ECO moved no cell of A, because a cell of A is upsized only where
the larger cell fits on its own filler sites (ECO change list and region
report). Release 1.2 (run r18) changed 412 instances, 393 of them in the pin
channels, and release 1.1 (run r14) 1,574, 1,326 of them in the pin channels.

10.4 Changes by region
-------------------------------------------------------------------------------

The changes are counted by the floorplan regions of section 5.2, with the pin
channel of each macro as a region of its own. A pin channel is the strip of
10 um beside the pin edge of a macro, over the height of the macro. The router
gap is taken over the full core height. The table gives the counts of the ECO
of the release run r25 on the A database of that run, fillers aside, as
``eco/count_changes.py`` writes them with ``--rst``. The share and the limit are
taken against the base of the sign-off goal, the placed cells of B.

================================  =========  =========  =========  =========
Region                            Added      Resized    Moved      Changed
================================  =========  =========  =========  =========
West strip                        0          0          0          0
Southwest corner                  0          0          0          0
West half, middle band            53         5          0          58
West half, north and south        38         7          0          45
West half, stack bank channels    550        0          0          550
Middle, router gap                100        15         0          115
East half, middle band            51         5          0          56
East half, north and south        15         0          0          15
East half, tape bank channels     618        0          0          618
East end, north and south         0          0          0          0
East end, patch-queue channels    129        1          0          130
East strip                        1          0          0          1
Total                             1,555      33         0          1,588
Share of 102,787 placed cells                                      1.54%
Limit, 3%                                                          3,083
================================  =========  =========  =========  =========

In run r25 the sign-off goal ``instance_change_pct`` read 1.54% in the B
report, against 0.40% in release 1.2 (run r18) and 1.68% in release 1.1 (run
r14, 1,574 of 93,923).

11 C-stepping metal-only change
===============================================================================

11.1 The change
-------------------------------------------------------------------------------

Stepping C makes the two high-water marks ``PATCH_LATENCY_MAX`` and
``MAX_DEPTH`` clear on read and sets the ID to 0x4A54_4203. Every other
register and port behaves as in B. The behaviour, with the capture edge and
the outcome of each case that meets on a mark, is given in the *Honesty-JTB
Interface Specification*, section 7.5.

C is made in metal alone on the final database of B. Every cell of B keeps its
master and its place, and the new logic is built from spare cells that A
placed for the purpose (section 11.2). In B each mark is a bank of flops
behind clock gates, which load the sample of the cycle when it is larger than
the mark, so the compare lies in the enable of the gates. C forces that enable
in the cycle in which the core captures a read of the mark, and the mark then
loads the sample of that cycle. For ``PATCH_LATENCY_MAX`` the reset gate in
front of each flop also forces 0 when that cycle has no valid sample. The ID
differs from that of B in bit 1 alone, which is joined into the read data of
bit 1. None of this needs a flop or a comparator.

The RTL, reference model and testbench of C are kept as patches in
``eco/c/``, which ``make c-sources`` applies to copies under ``build/c/src``.
A patch that does not apply exactly fails the copy. The files of A and B in
``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` are not changed, and the
expected values of C are written by the patched model into ``build/c/cases``
(``make c-cases``).

11.2 Spare cells
-------------------------------------------------------------------------------

Spare cells are placed in A from release 1.3, in clusters of the nine cells
below. Each is the smallest LVT cell of its function, and its inputs are tied
by the two tie cells of its own cluster. A cluster holds no flop, because
spare flops break the clock and scan checks and could not be used in a metal
change (*Honesty-JTB Design Review*, DR-15). A later change that needs state
is made as a base-layer stepping.

=========  =========================  ============  ===========  ============
Function   Cell                       Inputs tied   Width (um)   Area (um2)
=========  =========================  ============  ===========  ============
nand2      ``NAND2xp33_ASAP7_75t_L``  high          0.216        0.05832
nor2       ``NOR2xp33_ASAP7_75t_L``   low           0.216        0.05832
aoi22      ``AOI22xp33_ASAP7_75t_L``  high          0.324        0.08748
oai22      ``OAI22xp33_ASAP7_75t_L``  low           0.324        0.08748
xor2       ``XOR2xp5_ASAP7_75t_L``    low           0.486        0.13122
inv        ``INVxp33_ASAP7_75t_L``    high          0.162        0.04374
buf        ``BUFx2_ASAP7_75t_L``      low           0.270        0.07290
tiehi      ``TIEHIx1_ASAP7_75t_L``                  0.162        0.04374
tielo      ``TIELOx1_ASAP7_75t_L``                  0.162        0.04374
Cluster                                             2.322        0.62694
=========  =========================  ============  ===========  ============

The clusters are placed by a stage of their own between global and detailed
placement (``flow/spares.tcl``, with its settings in ``flow/settings.tcl``).
The core of 274.374 by 144.72 um is cut into tiles of at most 36 um, which
gives 8 columns by 5 rows of 34.30 by 28.94 um. Each tile takes one cluster
for each 400 um2 of cell area that global placement put in it, rounded up, so
the tiles of the middle band, with 400 to 600 um2, take two. Cells of
``u_regs`` count four times, which gives the tile of the register core a third
cluster for the register changes of C. The clusters of a tile are spread over
slices of equal cell area from west to east, each at the placed cell nearest
the centre of its slice.

Later stages put cells where global placement left none, such as port and
repair buffers in the router gap and delay cells in the pin channels. The
stage therefore also samples the free rows, every fourth row and every
1.08 um, and adds a cluster while any sample lies more than 20 um from every
cluster. The 20 um stand 5 um inside the reach of 25 um that the check below
allows, for the spread of a cluster by legalization and for the sampling.

After legalization the spare cells and their tie nets are set dont_touch, so
that no repair sizes, removes or wires them. Since dont_touch leaves a cell
free to the legalizers of later stages, the cells are also given a firm
placement, and the DEF holds them as FIXED. The placement stage stops on a
spare that has lost its dont_touch. The B ECO legalizes its own cells around
them and leaves them unused and in place.

``make check-spares`` reads a final DEF and fails on a cluster that lacks a
function or holds a flop or a larger cell, on a spare input that is not tied
by its own cluster, on a spare output that drives a net (except on C), on a
spare that was moved, resized or removed since the spares stage, on a spare
area over 60 um2, and on a placed cell more than 25 um from every cell of its
nearest cluster. ``make test-spares`` runs it on generated layouts, each
damaged in one way, which must all fail. The sign-off runs it on A, B and C.

The spare area is budgeted at 60 um2 at most, and the cell-area goal of
12,700 um2 is raised by that much to 12,760 um2 on every stepping. The release
run r25 placed 79 clusters, 55 by density and 24 for reach (spares stage log),
with 711 cells and 49.53 um2. The largest distance from a placed cell to a cluster was
22.64 um, and the cells of one cluster lay up to 9.55 um from its centre
(check-spares report). The clusters by floorplan region of section 5.2 are
given below. A cluster is counted in the region of its centre, and its cells
each in their own region.

================================  =========  =========  ============
Region, run r25                   Clusters   Cells      Area (um2)
================================  =========  =========  ============
West strip                        4          36         2.51
Southwest corner                  4          36         2.51
West half, middle band            10         90         6.27
West half, north and south        15         135        9.40
West half, stack bank channels    4          36         2.51
Middle, router gap                20         182        12.66
East half, middle band            10         86         6.04
East half, north and south        2          27         1.85
East half, tape bank channels     1          2          0.15
East end, north and south         0          0          0.00
East end, patch-queue channels    4          36         2.51
East strip                        5          45         3.13
Total                             79         711        49.53
================================  =========  =========  ============

The figures of A and B with the spares in the release run r25 are given below,
beside those of the release run r18 without spares. The slacks come from
sign-off, and the clock figures from the own target check at SS.

====================================  ==================  ==================
Figure                                Run r25             Run r18
====================================  ==================  ==================
Placed cells of A                     101,232             101,518
Cell area of A                        12,627.7 um2        12,607.4 um2
Cell area of B                        12,741.8 um2        12,637.4 um2
Utilization of A                      48.7%               48.7%
Worst setup slack of A                +24.0 ps            +24.6 ps
Worst hold slack of A                 +10.9 ps            +8.3 ps
``clk`` insertion, latest pin         328.7 ps            328.2 ps
``clk`` skew                          60.5 ps             50.6 ps
====================================  ==================  ==================

The spares need no entry in the sign-off configurations. On an A with 82
clusters (commit f6d1799 of the spares stage) the sign-off checks structure,
equiv, rtl, clocks, placement and grid passed with the configuration of release
1.2: floating spare outputs and tied inputs are no unread input or constant
output of the design, the spares hold no register for the equivalence and
clock checks, and no scan chain passes through them, so the own scan check is
unchanged.

B is the tightest stepping against the goal, with 18.2 um2 left in run r25.
C adds no cell, so its cell area is that of B.

11.3 The ECO
-------------------------------------------------------------------------------

The reference netlist of C is the patched RTL synthesized with the synthesis
script and settings of the release (``make c-synth``, into
``build/c/synth/jtb.v``), and ``make c-equiv`` proves it equal to the patched
RTL. The ECO itself (``eco/jtb_c.tcl``, run by ``make eco-c``) works on the
final database of B as follows.

* It finds by function the logic of B that the change reads and drives: the
  clock gates of each mark with their shared enable, the reset gate in front
  of each mark flop, and the net that puts the ID on the read data. It stops
  when any of them does not match.
* It writes the change as a list of small gates and maps each gate to a free
  spare near its sources and loads. A spare of another function can stand in
  with a tied input, at a cost of 20 um of wire. The choice is made again over
  four passes, so that later passes see every neighbour placed.
* A net that a weak spare would drive over more than 20 um is given a spare
  buffer, and a buffer drives up to 60 um. At most six buffers are taken.
* Spare inputs are taken off their tie nets and joined to their sources or to
  the nearest tie cell of the level they need. A free spare whose inputs still
  carry a signal is tied low again, so that no unused spare follows a signal.
* Only the nets that gain or lose a pin are routed again. The edit session
  writes the patched DEF, and a route session reads it with every other net
  of B held as special wiring, routes the changed nets on M4 and below, and
  stops when one of them gains a wire above M4. A changed net that already
  has wires of B on M5 or above keeps them. The routed nets are spliced into
  the DEF of B, and a last session times the result and writes the database.
  A net that the router marks is routed again and joins the list of changed
  nets.

No cell is added, moved, resized or removed. ``eco/c_changes.py`` compares the
C layout with B and fails on any such cell, and on any net whose pins or wires
differ from B that is not on the ECO's own list of changed nets, so the wiring
of C is contained to its own nets. It writes the spares used, the nets
changed and the wires and vias of each layer apart (``reports/c_changes.rst``
in the ECO build). A C database that misses setup, hold, the 100 ps transition limit of B,
the antenna rules or a clean route at the end is kept only as
``eco_failed.odb``.

In the release run r25 the ECO used 20 of the 553 free logic spares, 8 in the
southwest corner and 12 in the north and south rows of the west half (change
table). It released no spare and routed 43 nets again, and the change table
listed 46 nets whose pins or wires differed from B. The other three were nets
next to the new wires whose shapes the detailed route of that ECO moved,
because the router moves neighbouring wires whatever their type, and they took
C's changes up to M7 (run record *c02: stepping C routed with the nets of B
held*). With the nets of B held, the same edits change exactly the 43 nets of
the ECO's list, on the masks V1, M2, V2, M3, V3 and M4, with M1 changed only
in the enclosures of the V1 vias that C adds and removes, and every mask from
V4 up is that of B (run c02b). The spares used are given below by function.

=========  ======  ======  ======  ======  ======  ======  ======  ======
Spares     NAND2   NOR2    AOI22   OAI22   XOR2    INV     BUF     Total
=========  ======  ======  ======  ======  ======  ======  ======  ======
Used       4       2       1       4       0       4       5       20
Left       75      77      78      75      79      75      74      533
=========  ======  ======  ======  ======  ======  ======  ======  ======

The wires and vias that C removes and adds are given below by layer (run
c02b). No M1 wire changes, and M1 changes only in the enclosures of the V1
vias that are added and removed.

========  =====  =======  =====
Layer     Kind   Removed  Added
========  =====  =======  =====
V1        vias   89       109
M2        wires  132      160
V2        vias   86       135
M3        wires  62       121
V3        vias   7        65
M4        wires  5        35
========  =====  =======  =====

11.4 Sign-off of C
-------------------------------------------------------------------------------

C has a sign-off configuration of its own, ``signoff/jtb_c.toml``, with the
limits and constraints of B. Its design description, ``build/c/design.json``,
is written by ``make c-sources`` and names the patched RTL, the patched bench
and the expected values in ``build/c/cases``. The frozen table starts from the
final DEF of B and keeps the ports, pins, outline, clock tree and base layers,
so every cell, fill included, must keep its master and place. It also keeps
the layers V4 to M9, so every wire and via from V4 up, the clock trunk on M6
and M7 among them, must be that of B. Only the wires and vias of the changed
nets on V1, M2, V2, M3, V3 and M4, and the M1 enclosures of their V1 vias, may
differ.

* Equivalence. The C netlist is proved equal to the reference netlist of the
  patched RTL (``make eco-c-equiv``).
* Bench. The patched bench runs on the patched RTL and on the netlists with
  the nine runs of ``eco/c/plusargs.txt``. These include ``marks``, which
  reads each mark twice in one interval, and ``mark_resets``, which asserts
  the register reset in each ``reg_clk`` cycle from the request to the
  acknowledge of a read of each mark and the core reset in each ``clk`` cycle
  of the read, against the outcome that the interface specification gives
  for that cycle. The capture of a read in traffic is pinned to its ``clk``
  edge, so each read must return exactly the value of that split. The model
  gives each patch its path by the rules of sections 2.4, 9.2, 9.3 and 9.7: a
  staging merge (5 cycles), a record (6), a bank write (7), a contended patch
  or an open one. Each read of ``PATCH_LATENCY_MAX`` must equal the largest
  latency of the patches since the previous read whose path and freedom from
  contention are sure, and the bench fails where an open patch could reach
  beyond it. A part whose patches stay open ends with a probe document that
  gives a bank write, and the ``marks`` run reads the mark after each of eight
  bank writes and four records. ``make c-faults`` plants seven faults in copies
  of the patched RTL (every latency one short, a bank write one short, a record
  one short, a restart from 0 in the capture cycle for each mark, a clear one
  cycle late, and an acknowledge for a capture at the first core reset edge),
  and fails unless the unfaulted RTL passes every run and each fault fails one
  (run records *c03: planted faults of stepping C against the C bench* and
  *c05: exact patch latency reads of the C bench*). The same seven faults are
  fault entries of the C sign-off configuration, each planted by ``make
  c-sources C_FAULT=...``.
* Own checks. ``make checks-c`` runs the target, scan and X-propagation checks
  with the B limits of 10 ps and 100 ps, and reads back the hand-off views that
  ``make views-c`` writes. ``make stepping-c`` adds ``make check-spares``,
  which on C allows spares wired into the logic.

C passes when the sign-off command and every own check pass. In the release
run r25 the sign-off command ended SIGNOFF PASS on C with 29 checks passed, the
frozen check of the base layers among them, and every own check of C passed
(run record *r25: release run of release 1.3*). The C routed with the nets of
B held passed with 30 checks, the frozen check of the base layers and of V4 to
M9 among them, and every own check (run record *c04: sign-off of the contained
C*). The release run r27 rebuilt that C byte for byte on the B of release 1.3,
and the sign-off command passed it with 29 checks and every own check passed
(run record *r27: release run of release 1.4*).

12 Fast grade at 950 MHz
===============================================================================

The fast grade is a second product of the block for a faster accelerator bin.
It is a new full layout of the function of A (``ID`` 0x4A54_4201) with the
outline, macros, pin sides and clock entry of A, built and signed off at a
core clock of 1.052 ns (950.6 MHz) at SS. It is built under
``build/jtb_fast`` by ``make fast`` and signed off with
``signoff/jtb_fast.toml``, which includes the specification's limits of the
grade. A, B and C are built from the same sources as before, and no setting or
patch of the grade reaches their layouts.

12.1 Targets and budgets
-------------------------------------------------------------------------------

A new layout starts from the limits that the correlation of stepping A set, so
the grade is built to the 10 ps hold uncertainty and the 100 ps transition
limit of B from its first run. Its other targets are those of A, with every
figure that follows the core clock moved to 1.052 ns. The table gives the
targets of the grade beside those of A.

=======================================  ========================  ==================
Target                                   Fast grade                A
=======================================  ========================  ==================
Core clock at SS, 5% OCV                 1.052 ns (950.6 MHz)      1.176 ns (850 MHz)
Setup and hold uncertainty               35 and 10 ps              35 and 5 ps
Max transition                           100 ps                    140 ps
Index stream, outside                    421 ps                    470 ps
Descriptor links, outside                475 ps                    530 ps
Tape and patch, outside                  650 ps                    650 ps
Register port and scan shift             5 ns each way, 100 MHz    same
Insertion and skew at SS (own)           at most 350 and 80 ps     same
SLVT share (own)                         at most 32% of cells      same
Hold buffers (own)                       under 10% of cell area    same
Macro power for IR drop, 256x64, 128x64  4.5 and 2.8 mW            4.0 and 2.5 mW
Static IR drop                           under 3% per rail         same
Cell area, spares included               at most 13,400 um2        12,760 um2
Power over the workload at TT            at most 145 mW            127.1 mW (r25)
Throughput and patch latency (bench)     8 a cycle, 10 cycles      same
=======================================  ========================  ==================

The neighbours that abut the block, stage 1 on the west and the converters on
the north, move to the same bin, so the index and descriptor budgets keep
their share of the period. The index share is 470 / 1,176 of the period, which
gives 420.4 ps at 1.052 ns, and the descriptor share 530 / 1,176, which gives
474.1 ps. Both are rounded up to the picosecond. DMA lies across the die, and
a wire across the die does not get faster with the clock, so the tape and
patch budgets stay at 650 ps (*Honesty-JTB Design Review*, DR-17).

The time left inside is the period less the external delay and the setup
uncertainty. The table gives it for each interface and what each loses
against A.

=================  ============  ===============  ================  ===========
Interface          Prefix        Outside (ps)     Inside (ps)       Lost (ps)
=================  ============  ===============  ================  ===========
Index stream       ``s_idx_``    421              596               75
Tape               ``m_tape_``   650              367               124
Patch records      ``m_patch_``  650              367               124
Descriptor links   ``m_desc``    475              542               69
Register port      ``reg_``      5,000            4,965             0
Core registers                                    1,017             124
=================  ============  ===============  ================  ===========

The macro powers scale with the clock, 4.0 and 2.5 mW by 1.176 / 1.052, which
gives 4.47 and 2.79 mW, rounded up. The power bound starts from the 127.1 mW
of A over the workload in release 1.3, scaled by the same ratio to 142.1 mW.
The whole SLVT share of 32% at TT adds about 1.2 mW of leakage (about 13 nW a
gate and 41 nW a buffer), and 5% more cell area about 1 mW, which gives
144.3 mW and a bound of 145 mW (*Honesty-JTB Design Review*, DR-20). The area
bound allows 5% over the 12,760 um2 of A for sizing and the 100 ps transition
limit, 13,398 um2, rounded to 13,400 um2.

Every bound that the constraints of A derive from the core period is derived
from 1.052 ns in those of the grade: the bound on the reset inputs to their
first synchronizer stage, the data paths of the clock crossings and the
scan-port delays.

12.2 Closure
-------------------------------------------------------------------------------

The grade is synthesized against its own constraints and built by the flow of
A with the settings of ``flow/fast/settings.tcl``, which the flow reads only
where the make variable ``GRADE=fast`` names them. Every setting that the grade
changes keeps its A value in ``flow/settings.tcl``, and the few that only a
grade sets (the gate steps of the lever, the second placement repair, the
repair moves of the tree and route stages and the region offsets of the
spread runs) are left unset in A. A's floorplan to
placement databases rebuilt with the grade's scripts equal those of run r25,
and its floorplan to clock tree databases built with the scripts of run f12
equal those of commit 37b5e11.
Each lever was judged at placement or after the clock tree by the failing
endpoints of each class (``make fast-endpoints``), as the table gives.

==================================  ============  ============  ============  ============
Figure at SS, estimated wires       f01 tree      f02a tree     f03 tree      f04 tree
==================================  ============  ============  ============  ============
Depth loop, stack, tape crossbars   0             0             0             0
Clock-gate enables from ports       6, -77.1 ps   2, -7.1 ps    0             0
Other paths from ports              22            7             2             1
Worst slack                         -101.3 ps     -28.8 ps      -16.4 ps      -11.8 ps
SLVT share of the cells             0.9%          9.1%          6.9%          6.2%
Cell area                           13,907 um2    13,822 um2    13,842 um2    13,208 um2
==================================  ============  ============  ============  ============

At the first placement (run f01) the register paths of the depth loop, the
stack forwarding and the tape crossbars met 1.052 ns, and every failing
endpoint lay behind ``m_tape_tready`` but one behind ``m_patch_tready``. The
650 ps budget leaves 367 ps of the period, and the drain control that the
ready input feeds lay 157 um from its pin. The levers were taken in the order
of the plan.

1. Threshold voltage (run f02). SLVT is free in the grade outside the clock
   tree too, and placement repair swaps threshold voltage on failing paths.
   It took 72.5 ps after the clock tree. The clock tree stage's own repair
   sizes again for slack and area together, so the share of the final layout
   is 6.4%, against 32% allowed.
2. Placement (run f03). The fan-out cone of the two ready inputs, up to its
   first registers and clock gates, is held in a region 20 um inside the east
   edge at the height of their pins, so the long wire lies on the register
   side of the cone, which has the whole period. The register loops met timing
   without the depth and crossbar regions, which were not built.
3. Sizing (run f04). Placement repair keeps A's moves but buffering, whose
   pass added 5.5% of cell area for 22 ps that legalization then lost.
4. Port-fed clock gates (runs f00 and f08 to f11). With the cone region the
   enables of the gates fed from ``m_tape_tready`` keep +80 to +121 ps after
   the tree, because the gates stand beside their enable logic. Hold
   multiplexers on the 33 registers of the six small gates, so that their
   enables are captured at the flops, were built beside the grade at one
   commit (run f10 against run f09). They read +5.0 ps after the tree against
   +17.2 ps, and on the final layout +5.7 against +7.2 ps and 13,551.8 um2
   against 13,215.7 um2, over the area goal. The DC bar and the gate step
   alone, laid out from the grade's own synthesis output (run f11), ended
   1.1 ps of setup and 40.8 um2 below the grade. Both differences lie inside
   the spread of the grade's own layout (section 12.4), so neither shows a
   gain. Clones of the gates at the leaves did worse on A's placement. The
   grade therefore keeps its clock gates, and no useful skew is used.
5. RTL. No path needed a change of the RTL, so the grade builds from the RTL
   of A and is proved equivalent to it.

Recovery on the routed layout keeps 5 ps of setup in hand in the grade,
against 10 ps in A, because the routed layout of run f04 met setup by about
6 ps in the flow's view and sign-off read 0.4 ps more than the flow there. On
the RTL of release 1.5 it gives back nothing: it sizes the grade 1.8% smaller,
leaves two endpoints failing, and the router takes the whole change back.

The repairs of the grade are ordered so that legalization and sizing do not
undo them. Placement repair runs once more on the legal placement
(``place_repair_after_legalize``), because legalization moved 300 of its cells
more than 10 um, up to 109 um, into and out of fenced regions, and left the
stage at -233.6 ps. The tree and route stages repair setup with the moves
unbuffer, swap, remap, clone, VT swap and buffer, and without sizing
(``cts_setup_moves``, ``route_setup_moves``), because their sizing pass sized
about 23,000 cells for 14 failing clock gate enables and added 436.7 um2.
With both the routed grade fills 54.4% of its core, against 55.0% before and
the 54% cap (run record *r37: clock tree and grade closure, release run of the
mends*). A cap on the tree stage's repair at the area goal stopped the repair
once the RTL of release 1.5 had put the grade's cells over the goal, and was
taken out.

The grade builds the same layout byte for byte at one, two and three threads
and is built at three (runs f13 and f14).

The grade runs the late-sink steps of A's tree stage (section 6) with a bound
of 328 ps, because its routed layout read the latest pins about 17 ps later
than the stage's timer: a bound of 335 ps left them at 352.6 ps, 328 ps at
344.1 ps with 62.5 ps of skew, and 320 ps sized 1,160 tree cells and left the
route with four violations (run record *f15: the grade's late clock sinks*).
Where a sized cell loads the net above it so that a pin switches slower than
80 ps, the net's loads are split between its buffer and a copy of it, and
where that is not enough the sizes go back (run record *f18: slew of the
grade's sized clock leaves*).

12.3 Hold, transition and spare cells
-------------------------------------------------------------------------------

The grade repairs transition to its own 100 ps limit with the 10% margin of A,
and hold at FF to its 10 ps uncertainty with a margin of 6 ps. The margin comes
from the grade's own pairing of the flow's hold at FF with the sign-off slack
check on the routed layout of run f04 (run record *f05: area recovery, spares
and hold margin*). The gap was at most 3.6 ps at registers and 7.6 ps at SRAM
inputs, but every SRAM input that showed more than 6 ps stood 16 ps or more
above the target in the flow, because its delay cell overshoots, and a larger
margin would have added hold cells at the registers, for which the area has no
room. The hold cells of the SRAM inputs stand at the SRAM pins: the 1,321 SRAM
input delay cells lie within 3.6 um of their pins (run f04).

The grade carries the spare clusters of A's rules (section 11.2) and two more
at named sites in the rows next to the two patch-queue macros of the east end,
84 clusters of 756 cells (52.66 um2) in all. The macros, their halos and pin
channels leave no free row inside the east end's north and south rows, so the
two clusters stand on the nearest free rows, which the spare check counts in
the middle band of the east half.

The end FIFO and lane decode regions of the grade overlap by 2.5 um, because
the FIFO follows its readers 63 um west of its place in A. Moving the regions
apart cost 750 um2 of cell area (run record *f06: overlapping regions and the
legality check*), so the hold stage moves the one cell of a region that stands
on the rows of the other just clear of them and routes its nets again.

12.4 Results
-------------------------------------------------------------------------------

The layout of run f07 (commit 6df8e5d, rebuilt byte for byte at commit
c8a4879) was signed off by the sign-off command's whole run of
``signoff/jtb_fast.toml``, which ended SIGNOFF PASS with 28 checks passed in
its run with ``--record``, and the own checks passed on it (``make
checks-fast``). The release run r27, a clean ``make signoff`` of commit
ede3379, rebuilt the layout byte for byte, and the sign-off command and every
own check passed on it again (run record *r27: release run of release 1.4*).
The table gives its figures beside the targets.

=======================================  ==================  ==================
Figure                                   Target              Run f07
=======================================  ==================  ==================
Setup at SS, sign-off                    at least 0          +14.9 ps
Hold at FF, sign-off                     at least 0          +8.2 ps
Max transition                           100 ps              met
Insertion and skew of ``clk`` at SS      350 and 80 ps       338.5 and 54.1 ps
SLVT share                               at most 32%         6.4%
Hold buffers                             under 10%           4.58%
Cell area, spares included               at most 13,400 um2  13,215.7 um2
Placed cells                                                 102,989
Static IR drop, worst rail               under 3%            1.42% (9.91 mV)
Power over the workload at TT            at most 145 mW      142.4 mW
Throughput and patch latency             8 a cycle, 10       8.000, 7 cycles
=======================================  ==================  ==================

The layout is one draw of the flow. Small perturbations of its inputs, a
placement region moved by 1 um or a placement density of 0.60 in place of
0.62, moved the flow's final setup from +7.2 to +25.9 ps and the cell area
from 13,215.7 to 13,894.8 um2, and one move of the tape ready cone region
left the route open (run f13, the flow's figures). The spread enters through
the clock tree stage's setup repair, whose buffering pass is kept or taken
back on a few ps, and through recovery, which takes its whole change back
where it costs setup slack. The layout of run f07 is the smallest of these
draws and has the least setup in the flow's view.

13 Correlation with sign-off
===============================================================================

The router's extraction reads about 12% more wire capacitance than the
extraction that the sign-off command runs, with a median ratio of 1.12 over
all nets and 1.10 to 1.12 over the nets into SRAM inputs (run record *k01: the
flow correlated with sign-off*, section 2). No setting of the router's
extraction closes the gap, so the flow takes sign-off's own extraction for the
sessions that decide hold and transition on routed wires.

13.1 Sessions on sign-off parasitics
-------------------------------------------------------------------------------

The recover stage ends with a transition pass and the hold stage with a hold
pass at FF alone, each on sign-off's extraction, repeated until a round changes
no net's pins (at most five rounds). The finish stage's SPEF, which the views
and the own checks read, is the same extraction, and every timing session of
the B and C ECOs reads it after each round. The router's own passes before
them keep their extraction and the margins of release 1.4, because the hook
that runs them takes no parasitics file.

13.2 Margins
-------------------------------------------------------------------------------

Each margin is the largest residual between the flow's timing and sign-off's
on the same parasitics, over the endpoints under 30 ps of every database of
its configuration, and an allowance of 1 ps of hold or 2% of the transition
limit. The table gives the margins and the residual behind each (run record
*k01*, sections 3 and 4).

===============================  ============  ==================
Margin                           Value         Largest residual
===============================  ============  ==================
Hold, A                          2.5 ps        1.36 ps
Hold, fast grade (open)          2.5 ps        6.72 ps
Transition, A                    3%            0.5%
Hold target, B and C             2.5 ps        1.36 ps
Transition target, B and C       97 ps         0.48%
===============================  ============  ==================

The largest hold residuals stand on the paths of the register port inputs,
whose input delays refer to the mean clock arrival at the registers. On the
fast grade the flow reads its input port paths 3 to 7 ps higher than sign-off,
so its margin does not cover them. Sign-off still read its hold at +3.2 ps or
more, and the cause is open (run record *k01*, section 3).

13.3 SRAM check arcs
-------------------------------------------------------------------------------

The SRAM views are typical only. Their delays carry a 10% derate, and their
setup and hold checks carry the same 10% (55 ps in place of 50 ps), because a
cell derate does not reach check arcs and the typical check holds at no
corner. On every layout measured the derate takes exactly 5.00 ps from the
worst SRAM setup and hold slack (run record *k01*, section 5).
