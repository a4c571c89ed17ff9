===============================================================================
Honesty-JTB Integration Notes
===============================================================================

1 Placement in the chip
===============================================================================

Honesty-JTB is one of the four tape builders of the parse accelerator, each
behind one structural-index stage. It is delivered as one flat hard block in
ASAP7 with GDS, LEF, Liberty for each corner, netlist, SPEF and SDC, for
steppings A, B and C and for the fast grade. The index stage abuts its west edge and the
scalar converters its north edge. DMA lies across the die to the east. The
register master, the clock entry and the scan pins are at the south edge near
the southwest corner. The outline is fixed at RTL freeze at a die of 278.694 by 149.040 um, which
the hand-off LEF also gives.
Ports and formats are given in the *Honesty-JTB Interface Specification*, and
the floorplan in the *Honesty-JTB Specification and Plan*, section 5.

Each figure in these notes names the run that gave it. Release 1.4 (run
r27, a clean build of all four layouts from one checkout) rebuilt the final
DEF, netlist and SPEF of A and B of release 1.3 (run r25) byte for byte, those
of C as in run c04 and those of the fast grade as in run f07, so the figures
of these runs are those of release 1.4.

These notes describe the views of release 1.4. The RTL of release 1.5 was laid
out in release run r37, which is not a release: its bench, A, B and fast grade
miss targets, as the status section of the README gives. Its floorplan scripts and settings are
those of release 1.4, so its outline, pins, macro places and power grid are
built as in release 1.4. Its layouts were not compared with those of release
1.4. What an integration of them would see differently is listed in section 13.

The pins of the final A layout lie as below (release run r25,
``scripts/pin_table.py`` on its final DEF). They have not moved since release
1.0, and B keeps every pin of A. Spans are measured along the edge from the
south or west corner of the die.

========  ================  =====  =========  ======================
Edge      Interface         Pins   Layers     Span (um)
========  ================  =====  =========  ======================
West      ``s_idx_``        291    M4, M6     2.4 to 146.7
East      ``m_tape_``       579    M4, M6     2.3 to 146.8
East      ``m_patch_``      130    M4, M6     61.1 to 88.0
North     ``m_desc0_``      69     M5, M7     111.4 to 144.9
North     ``m_desc1_``      69     M5, M7     145.4 to 178.9
South     ``clk``           1      M7         2.4
South     ``rst_n``         1      M5         3.3
South     ``reg_``          85     M5, M7     3.5 to 22.5
South     ``scan_``         33     M5, M7     22.8 to 30.1
========  ================  =====  =========  ======================

The pins of one interface alternate between its two layers, and ``clk`` is a
single M7 pin of 0.16 by 0.32 um at the southwest corner.

2 Clocks and resets
===============================================================================

The chip must provide the clocks and resets below.

==============  ==========================  ======================================
Port            Provide                     Notes
==============  ==========================  ======================================
``clk``         850 MHz, from the end of    Enters at the southwest corner.
                the chip clock spine        Insertion inside the block at most
                                            350 ps and skew at most 80 ps at SS.
                                            May stop low outside a core reset.
                                            A core register access then
                                            completes after it restarts
``reg_clk``     100 MHz, asynchronous to    Must run whenever ``reg_rst_n`` is
                ``clk``                     low
``rst_n``       Active low, any phase       At least 100 ns low with ``clk``
                                            running
``reg_rst_n``   Active low, any phase       At least 100 ns low with
                                            ``reg_clk`` running
``scan_en``     0 in functional mode        Shift at 100 MHz on both clocks.
                                            Not timed in either mode, so the
                                            tester must change it only while
                                            ``clk`` and ``reg_clk`` are
                                            stopped, and at least one shift
                                            period (10 ns) before the next
                                            clock edge
==============  ==========================  ======================================

A reset pulse shorter than 100 ns is not allowed, because a short core reset
can leave a status read with a value taken after the reset and no abort flag.
The two resets are independent, and either may be applied alone while the other
domain runs. No order between them is required. After a core reset the index
input stays closed until the core has loaded a fresh configuration copy, and
after a register reset until the copy sent after it has been loaded, so the
first transfers after either reset need both clocks running. What every port
shows during and after each reset is given in the *Honesty-JTB Interface
Specification*, section 8.

The insertion delay of ``clk`` from its pin to the register and SRAM clock
pins at SS is given below, with the 5% derates of the constraints, on the
routed and extracted A layout of release 1.3 (release run r25, own target
check) beside that of release 1.2 (run r18). Release 1.3 places spare cells
before the tree is built, so its tree differs from that of release 1.2. The
tree of B is the tree of A.

=====================================  ==============  ==============
Figure at SS                           r25             r18
=====================================  ==============  ==============
``clk`` pins                           16,030          16,030
``clk`` earliest (ps)                  268.2           277.5
``clk`` mean (ps)                      297.3           303.6
``clk`` latest (ps)                    328.7           328.2
``clk`` skew (ps)                      60.5            50.6
``reg_clk`` mean and skew (ps)         96.6, 4.7       99.9, 3.9
=====================================  ==============  ==============

The limits of 350 ps insertion and 80 ps skew hold at SS. The SRAM clock pins
hang on the register tree, so they arrive with the flops next to them. The own
check of run r25 times SS alone, so the earliest and latest arrivals at TT and
FF were not measured on this layout.

The port budgets refer to the mean clock arrival at the registers (section 3),
so a neighbouring builder that balances its tree against this block must take
the mean. The table gives it at every corner as the sign-off clocks check of
release run r25 reads it, with the port register skew, the largest distance
from the mean of a register on a port path (run record *r25: release run of
release 1.3*, table ``runs/tables/input_paths_r25.txt``). Its limit is
58.8 ps, and B reads the same figures to 0.1 ps.

=======  ===================  ===================  =====================
Corner   ``clk`` mean (ps)    ``clk`` port         ``reg_clk`` mean
                              register skew (ps)   (ps)
=======  ===================  ===================  =====================
SS       277.7                23.0                 89.3
TT       215.0                18.9                 65.6
FF       182.5                16.8                 53.5
=======  ===================  ===================  =====================

3 Port timing
===============================================================================

The external delays below are taken from the mean clock arrival at the
registers of the block, at every corner, as the constraints compute it with
``at_mean_arrival`` after the tree is built (mean values in section 2). The neighbours must balance their
trees to the same insertion delay, so that a budget read at their registers is
the one given here. The minimum external delay is 0 on all ports, and the
reverse handshake signals take the budget of their interface.

==================  ======  ==============  =======================  ========
Interface           Edge    External (ps)   Driver assumed           Load
==================  ======  ==============  =======================  ========
``s_idx_``          west    470             ``BUFx4_ASAP7_75t_R``    4 fF
``m_tape_``         east    650             ``BUFx4_ASAP7_75t_R``    10 fF
``m_patch_``        east    650             ``BUFx4_ASAP7_75t_R``    10 fF
``m_desc0_``,       north   530             ``BUFx4_ASAP7_75t_R``    4 fF
``m_desc1_``
``reg_``            south   5,000           ``BUFx4_ASAP7_75t_R``    5 fF
==================  ======  ==============  =======================  ========

Clock, reset and scan ports assume the same driver and 5 fF. In scan shift all
ports assume 10 fF. Each data and handshake output leaves a flop next to its
pin.

Inputs are not registered at the pin, and each passes logic before its first
register. The table gives the worst path of each input or bus into the block
in the functional mode of A, release 1.3 (run record *r25: release run of
release 1.3*, table ``runs/tables/input_paths_r25.txt``). Inside is the delay
from the external delay to the register, at SS for setup and at FF for hold,
and it counts the assumed driver. A neighbour that drives a port later than its
budget or earlier than 0 spends the slack of this table.

==================  ======  =====  ===========  ===========  ===========  ==========
Input               Budget  Cells  Inside, SS   Setup        Inside, FF   Hold
                    (ps)           (ps)         slack (ps)   (ps)         slack (ps)
==================  ======  =====  ===========  ===========  ===========  ==========
``s_idx_tdata``     671     10     419.9        +184.6       45.4         +16.1
``s_idx_tvalid``    671     6      245.5        +248.2       65.1         +33.6
``s_idx_tlast``     671     5      206.9        +396.8       58.0         +25.2
``m_tape_tready``   491     8      291.0        +24.1        77.3         +22.9
``m_patch_tready``  491     3      154.4        +160.6       81.6         +28.3
``m_desc0_ready``   611     9      349.6        +172.7       68.0         +33.1
``m_desc1_ready``   611     10     388.6        +132.4       77.4         +41.5
``reg_req``         4,965   11     428.2        +4,496.3     65.5         +48.2
``reg_we``          4,965   11     401.5        +4,513.2     55.7         +38.3
``reg_addr``        4,965   13     449.8        +4,464.9     35.8         +20.1
``reg_wdata``       4,965   3      112.2        +4,804.9     35.8         +18.4
==================  ======  =====  ===========  ===========  ===========  ==========

The cells are those of the setup path. ``reg_addr[1:0]`` and 23 bits of
``reg_wdata`` drive no logic, and the resets pass one buffer each to their
synchronizers.

4 Rules for DMA
===============================================================================

DMA rebuilds each document from the tape stream and the patch records as
follows.

* Documents are numbered from 0 after each core reset, in the order of their
  ``m_tape_tlast`` beats, wrapping at 2\ :sup:`16`.
* The first beat after a ``m_tape_tlast`` beat starts the next document. Entry
  *k* of beat *b* of a document is written at tape index 8\ *b*\ +\ *k* if its
  ``m_tape_tkeep`` bytes are set.
* A record writes its entry, bits [63:0], at the tape index in bits [95:64]
  of the document in bits [111:96]. Its target beat has always been accepted
  before the record is sent.
* The document is complete once its ``m_tape_tlast`` beat is accepted, because
  every record of the document was accepted before that beat was sent.

``m_tape_tready`` and ``m_patch_tready`` must not wait for each other's
traffic. A record waits for its target beat to be accepted, and the last beat
of a document waits for its records, so holding either ready until the other
stream delivers can deadlock.

An error document is not marked on the tape. Its entries carry their classes
and scalar offsets, while its counts, links and OPEN flags are not specified,
and a placeholder may remain without a record. Software learns of it from
``ERR_DOC_COUNT`` and ``FIRST_ERR``. A core reset drops the document that was
partly sent and restarts the document numbers, so DMA must be reset with the
core or must discard the open document when ``CORE_IN_RESET`` is seen.

5 Rules for the converters
===============================================================================

The converters restore scalar order from the two links as follows.

* In each document, pair *p* of scalars is carried on link *p* mod 2, link 0
  first. Taking transfers alternately from link 0 and link 1 gives the scalars
  in tape order.
* ``keep`` = 11 marks two offsets, 01 one offset at [31:0], and 00 none.
* Each link ends each document with one transfer with ``last`` = 1, possibly
  empty. After both links have ended a document, the next transfer on link 0
  belongs to the next document.
* Only strings and numbers are sent. The kind of scalar is read from the text
  at the offset.

A converter must not make its ``ready`` depend on the other link. Each link has
a separate queue, and the order between the links is free, but a full queue on
one link holds the whole input, so a converter that waits for the other link
can stop both.

6 Power
===============================================================================

The block has one supply, ``VDD``, and one ground, ``VSS``. Their block pins
are the M7 straps, 0.544 um wide at a pitch of 10.8 um, and the chip grid must
join them over their whole length. The macros are taken at 4 mW for each of the
two 256x64 patch-queue macros and 2.5 mW for each of the sixteen 128x64 banks,
48 mW in all.

The figures below come from the sign-off runs of the release run r25, with
the activity of the bench's workload run. They are estimates, because the SRAM
timing and power views are typical only and the activity comes from a run
without cell delays.

The power check of the sign-off command gives the figures below for the final A
layout of run r25, at TT (its default corner) over the 4,082 ns of the workload
run, beside those of release 1.2 (run r18). The B run of r25 gives 127.1 mW.

=====================================  ==========  ==========
Group                                  r25 (mW)    r18 (mW)
=====================================  ==========  ==========
SRAM macros                            109.9       109.9
Registers                              7.3         7.3
Clock tree and clock gates             5.9         5.7
Logic                                  4.1         4.1
Total                                  127.1       127.0
Of the total, leakage                  2.5         2.5
=====================================  ==========  ==========

The macro row comes from the internal power of the SRAMs' typical timing views
at the workload's activity, and is over twice the 48 mW that the specification
gives the macros for the IR drop check. That check takes the specification's
figures; it was not run with the macro power of this table.

The static IR drop of A in the same run is at most 1.22% (8.51 mV) of the
supply, on VSS, with VDD fed at its 25 M7 pin shapes and VSS at its 26. B
reads 1.24% (8.66 mV).

The static IR drop is limited to 3% of the supply on each rail. The block
figure is measured from the block pins, each rail fed at all of its M7 pin
shapes. Drops add down the hierarchy, so the chip grid must keep its drop to
these pins within the part of the limit that remains after the block figure.

7 Expectations of the neighbours
===============================================================================

The block relies on the following.

* The index stage holds ``s_idx_tdata`` and ``s_idx_tlast`` stable while
  ``s_idx_tvalid`` is 1 and ``s_idx_tready`` is 0, and starts each document on
  a new beat.
* The register master follows the protocol of the interface specification,
  section 7.1, and raises no new request before the previous acknowledge.
* DMA and the converters keep their ready signals independent of each other,
  as sections 4 and 5 state.
* The clocks run during each reset, and ``scan_en`` is 0 outside scan.
* Throughput of 8 indexes a cycle holds only inside a document, while the
  outputs are ready and nesting stays inside the 16-level stack window. Each
  document costs up to one partial beat, and short documents dense in strings
  and numbers are paced by the last transfers on the links.
* Patch records pass at one a cycle, and those for tape rows still in the
  window at one every two cycles, through the single port of the patch queue.
  A ``DRAIN_LEVEL`` below 16 can hold the input on documents whose closes
  make more than one record a cycle (*Honesty-JTB Interface Specification*,
  section 7.3). Groups of nests that close together with their starts four or
  eight slots apart make records for rows in the window faster than the queue
  port passes them, at every drain level, and the input then runs at 6.6 to
  7.0 indexes a cycle inside the window (*Honesty-JTB Specification and
  Plan*, sections 9.4 and 9.6; *Honesty-JTB Design Review*, DR-26).

8 Hand-off views
===============================================================================

Each stepping is delivered as one set of views, written from its final
database by ``make views`` (A, into ``build/jtb/views``), ``make views-b``
(B, into ``build/eco/views``) and ``make views-c`` (C, into
``build/eco_c/views``). The files of a set are listed below. C takes the
constraint files of B and the prefix ``jtb_c`` for its libraries and its
propagated constraints.

====================================  ============================================
File                                  Contents
====================================  ============================================
``jtb.gds``                           Layout with the standard cells and macros
                                      merged in
``jtb.lef``                           Abstract with pins, supply pins ``VDD`` and
                                      ``VSS``, and obstructions on the occupied
                                      layers
``jtb.v``                             Final netlist without fill cells
``jtb_SS.lib``, ``jtb_TT.lib``,       Timing model of each corner, in the library
``jtb_FF.lib``                        ``jtb_SS`` and so on (``jtb_b_SS`` for B)
``jtb_SS.spef``, ``jtb_TT.spef``,     Parasitics of each corner
``jtb_FF.spef``
``jtb_func.sdc``, ``jtb_shift.sdc``   Constraints of the functional and scan shift
                                      modes, with the project files that they
                                      source written in place (``jtb_b_func.sdc``
                                      and ``jtb_b_shift.sdc`` for B)
``jtb_func_propagated.sdc``           Functional constraints as the timer holds
                                      them after the clock tree
                                      (``jtb_b_func_propagated.sdc`` for B)
``jtb_func_undriven_SS.sdc`` and so   Functional constraints without port drivers,
on                                    from which each model was written (with
                                      the prefix ``jtb_b`` for B)
====================================  ============================================

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model got the slow clock to
output. The models are written without port drivers, so their arcs hold no
driver delay and the top applies its own. Path exceptions given with
``-through`` or ``-to`` are left out of the models, so paths that the block
bounds with them, such as the scan outputs in the functional mode, are timed at
a top against their clock alone.

The three SPEF files hold the same extraction, because the extraction rules of
the kit have a single corner. A top that times the fast corner with minimum RC
must extract the block again or derate its wires. The constraints source
``/opt/signoff/sdc.tcl``, which takes the port budgets from the mean clock
arrival at the registers, and a top must find that file at the same path.

``make check-views VIEWS_DIR=DIR VIEW_NAME=NAME`` reads a set back before it
is handed off, and ``make signoff`` runs it on both sets. It links the netlist
with the kit libraries and reads every SPEF, failing on any driver without
parasitics, and reads the functional constraints on the netlist. It then reads
the technology LEF and the block LEF, each Liberty at its own corner and a top
that instantiates the block, and fails on a port that the LEF or a Liberty
lacks or gives another direction, on a pin that the netlist lacks, on ``clk``
or ``reg_clk`` without clock pins, arcs to outputs and checks on inputs in
every Liberty, and on any warning while the constraints of both modes are read
at that top. A missing or empty file fails it too.

9 Steppings A and B
===============================================================================

B is an ECO on the final A database for a hold uncertainty of 10 ps and a
transition limit of 100 ps. It keeps the outline, the macros, the pins, the
clock tree and the logic of A, and its netlist is proved equal to the netlist
of A register by register. The differences that a top sees are listed below,
from the sign-off runs of the release run r25.

================================  ====================  ====================
Item                              A                     B
================================  ====================  ====================
Hold uncertainty in the           5 ps                  10 ps
constraints
Maximum transition in the         140 ps                100 ps
constraints
Constraint files                  ``jtb_func.sdc``,     ``jtb_b_func.sdc``,
                                  ``jtb_shift.sdc``     ``jtb_b_shift.sdc``
Timing model libraries            ``jtb_SS`` and so on  ``jtb_b_SS`` and so on
Placed cells                      101,232               102,787
Cell area                         12,627.7 um2          12,741.8 um2
Setup slack, SS                   +24.0 ps              +21.3 ps
Hold slack, FF                    +10.9 ps (at 5 ps)    +6.05 ps (at 10 ps)
Static IR drop                    1.22% (8.51 mV)       1.24% (8.66 mV)
================================  ====================  ====================

The sign-off command passed both steppings of runs r25 and r27, A with 28 checks and B
with 29, and the own checks passed on both. Both meet the cell area goal of
12,760 um2. The ECO added 1,555 cells and resized 33 cells of A in place, and
it moved none, so 1,588 instances or 1.54% of the placed cells of B changed
(ECO log and region report of run r25). Most of the added cells are buffers
for the 100 ps transition limit, because from release 1.3 A is repaired only
to its own 140 ps limit (*Honesty-JTB Specification and Plan*, section 10.3).
The ECO repairs hold to 7 ps of slack at its 10 ps of uncertainty. Its own FF
session read the A database of run r25 at +6.72 ps under the B constraints
before any repair, and it placed 3 delay cells. The clock tree, and so the
insertion delays of section 2, the pins, the outline, the macros, the
placement of A's cells and the port timing of section 3 are the same in both.
A top that takes B in place of A needs the B views and constraints, and no
other change.

10 Stepping C
===============================================================================

C is a metal-only change on the final database of B. It keeps the outline,
the macros, the pins, the clock tree, the placement and the master of every
cell of B, and it builds its logic from spare cells that A placed for later
changes. Its constraints and limits are those of B, so a top that takes C in
place of B needs the C views and no other change. In the release run r27 the
sign-off command passed C with 29 checks, among them the frozen check of B's
ports, pins, outline, clock tree and base layers and of every layer from V4 to
M9, and the own checks and the read-back of the C views passed (the layout of
run c04; the masks that C changes are given at the end of this section). C
reads the setup (+21.3 ps at SS), hold
(+6.05 ps at FF), IR drop (1.24%), cell area (12,741.8 um2) and placed cells
(102,787) of B.

Software sees the differences below. Every other register and port behaves as
in B.

=====================  =======  ============================  ============================
Register               Address  B                             C
=====================  =======  ============================  ============================
``ID``                 0x0000   0x4A54_4201                   0x4A54_4203
``PATCH_LATENCY_MAX``  0x0120   Largest uncontended patch     The same, since the previous
                                latency since the core reset  answered read of the
                                                              register or the core reset
``MAX_DEPTH``          0x0124   Deepest running depth since   The same, since the previous
                                the core reset                answered read of the
                                                              register or the core reset
=====================  =======  ============================  ============================

A read of a mark is captured at one ``clk`` edge. It returns the mark as it
stood before that edge, and at the same edge the mark restarts from the sample
of that cycle, so no sample is lost between two answered reads. Each mark
follows its own reads alone. A read answered with READ_ABORTED while the core
is in reset clears nothing. A register reset that acts after the capture and
before the register side takes the acknowledge drops the access, and the
captured peak is lost with it, so the next read returns only the peak since the
capture. Every answered read restarts a mark, so a driver that wants the peak
over an interval must be the only reader of that mark. Software can tell C from
B by the ID. The rules are given in full in the *Honesty-JTB Interface
Specification*, section 7.5.

The spare cells that C does not use stay in place for later metal changes.
Each cluster holds one NAND2, NOR2, AOI22, OAI22, XOR2, inverter and buffer,
all of the smallest drive, with a tie-high and a tie-low cell, and no flop, so
a change that needs state needs new base layers. The release run r25 placed 79
clusters of 711 cells in all (49.53 um2), with every placed cell within
22.64 um of a whole cluster. C used 20 of their 553 logic spares, and the
table below gives the spares used and left by floorplan region, ties aside
(change table of the C ECO of runs r25, c04 and r27). Each spare is counted in the region
of its own place.

================================  ======  ======
Region                            Used    Left
================================  ======  ======
West strip                        0       28
Southwest corner                  8       20
West half, middle band            0       70
West half, north and south        12      93
West half, stack bank channels    0       28
Middle, router gap                0       142
East half, middle band            0       66
East half, north and south        0       17
East half, tape bank channels     0       6
East end, north and south         0       0
East end, patch-queue channels    0       28
East strip                        0       35
Total                             20      533
================================  ======  ======

The 533 spares left are 75 NAND2, 77 NOR2, 78 AOI22, 75 OAI22, 79 XOR2, 75
inverters and 74 buffers. Few lie in the north and south rows and the tape
bank channels of the east half, and none beside the patch-queue macros in the
north and south rows of the east end.

C changes the wires and vias of the masks V1, M2, V2, M3, V3 and M4. On M1
it changes only the enclosures of the V1 vias that it adds and removes, and no
M1 wire. The ECO routes its 43 changed nets on M4 and below
while every other net of B is held, and the three changed nets that have wires
of B on M5 or above keep them, so the base layers and every mask from V4 up
are those of B (run c02). The frozen check of the C sign-off holds V4 to M9 to
B, and no clock net differs from B. The wires and vias removed and added on
each layer are given below.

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

11 Fast grade
===============================================================================

The fast grade is a second product of the block for a faster bin, a new
layout of the function of A (``ID`` 0x4A54_4201) at a core clock of 1.052 ns
(950.6 MHz). It has the outline, macros, pins, pin layers and clock entry of
A, so it takes the same place in the chip, and its views carry the prefix
``jtb_fast`` (``make views-fast``). The figures below are those of run f07,
signed off by the sign-off command with ``signoff/jtb_fast.toml``, whose
layout the release run r27 rebuilt byte for byte and signed off again.

The neighbours that abut the block move to the same bin, so the index and
descriptor budgets keep their share of the period, and DMA, across the die,
keeps its 650 ps. The table gives the budgets that a top must hold at the
grade's ports. Inside is the period less the external delay and the 35 ps
setup uncertainty.

===================  ======  ==============  ===========  ===========
Interface            Edge    External (ps)   Inside (ps)  A (ps)
===================  ======  ==============  ===========  ===========
``s_idx_``           west    421             596          470
``m_tape_``          east    650             367          650
``m_patch_``         east    650             367          650
``m_desc``           north   475             542          530
``reg_``             south   5,000           4,965        5,000
===================  ======  ==============  ===========  ===========

The external delays are referenced to the mean clock arrival at the block's
registers, as for A (section 3). The clock ``clk`` must be 1.052 ns or longer
at SS with 35 ps of setup and 10 ps of hold uncertainty, and ``reg_clk`` and
the shift clocks stay at 100 MHz. The grade's tree puts the registers of
``clk`` between 284.5 and 338.5 ps after the pin at SS (mean 310.6 ps), so the
insertion lies 11.5 ps inside the cap of 350 ps and the skew is 54.1 ps. A top
with ideal clocks reads hold through the FF model of the grade at -34.66 ps
(A: -23.98 ps), so its tree must allow for the block's insertion as for A.

Power over the workload at TT, with the bench at 1.052 ns, is 142.4 mW
against the bound of 145 mW, and integration should plan for the bound. The
SRAMs are taken at 4.5 mW for each 256x64 macro and 2.8 mW for each 128x64
macro in the IR drop analysis, the powers of A scaled by the clock ratio, and
the static drop of the worst rail is 1.42% (9.91 mV) against the
specification's 3%. SLVT is 6.4% of
the grade's cells, so its leakage at SS is higher than A's. The grade carries
84 spare clusters for later metal changes.

12 RTL reader memory
===============================================================================

The sign-off RTL reader (Yosys with its SystemVerilog frontend, flattened and
mapped to single-bit gates) needed 45.4 GB on the RTL of the freeze, because
each window slot compare was written with its own remainder inside the slot
loops and became a divider of its own before any sharing. The RTL now computes
one remainder per lane and per bank, and the same reader peaks at 4.0 GB in
about a minute (run r09). Chip integration tools that elaborate before they
share logic will see the same difference. The Yosys Verilog reader alone still
stops at the package import in a module header, so the RTL needs a
SystemVerilog frontend.

13 Open items
===============================================================================

The items below are open for chip integration. Each names where it is
described.

* Power, IR drop and every path through an SRAM rest on typical-only SRAM
  views and are estimates (section 6).
* The three SPEF files of a set hold one extraction (section 8).
* The timing models leave out exceptions given with ``-through`` or ``-to``,
  so a top times the scan outputs against their clock alone (section 8).
* The constraints source ``/opt/signoff/sdc.tcl`` (section 8).
* A top with ideal clocks reads hold through the FF model at -24.0 ps for A and
  -29.0 ps for B, because the block's clock arrives about 180 ps after its pin
  at FF. The top's tree must allow for the insertion delays of section 2 (run
  r25, ``make check-views``).
* The clock insertion at SS is 328.7 ps, 21.3 ps inside the cap of 350 ps, and
  the tree varies with the netlist (run r12c reached 356.8 ps). The skew of
  60.5 ps lies 19.5 ps inside its cap of 80 ps (section 2). On the RTL of
  release 1.5 the far SRAM clock pins take a third buffer halfway down their
  wires (run record *r30: recovery margin, far SRAM clock wires and release
  runs of the mended RTL*), and the insertion is given in the item on the
  second insert port below.
* The cell area of release 1.5 is over the 12,760 um2 goal: 14,266 um2 in A
  and 14,371 um2 in B in release run r37, and 14,862 um2 in the fast grade
  against its 13,400 um2 goal, which fills 54.4% of its core against the 54%
  cap (run record *r37: clock tree and grade closure, release run of the
  mends*).
* On the mended RTL the core input opens 27 to 34 ``clk`` edges after a core
  reset ends, against 7 in release 1.4, because the core waits for a
  configuration update sent after its reset (*Honesty-JTB Interface
  Specification*, section 8.2; run record *d01: four RTL defects of release
  1.4 and their mends*).
* The RTL needs a SystemVerilog frontend (section 12).
* Short documents run below 8 indexes a cycle (section 7).
* In C a register reset during a read of a mark can lose the captured peak
  (section 10).
* On the RTL with the second insert port the clock tree of A and B inserts
  342.3 ps at SS with 63.7 ps of skew in release run r37, 7.7 ps inside the
  cap of 350 ps, and the fast grade's 326.5 ps with 50.7 ps. The tree stage now takes
  out the builder's root buffer at the port and moves late clock gates one
  level up (*Honesty-JTB Specification and Plan*, section 6). Section 11
  gives the tree of release 1.4.
* The placed cell count of A is 101,232 against the first estimate of 50,000,
  and 122,333 on the RTL of release 1.5 in release run r37.
  The planned size is corrected to the measured design in the *Honesty-JTB
  Specification and Plan*, section 8.

