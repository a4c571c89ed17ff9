===============================================================================
Honesty-JTB Release Notes
===============================================================================

1 Releases
===============================================================================

Honesty-JTB is the JSON tape builder of the parse accelerator, one flat block
``jtb`` in ASAP7 at 850 MHz with 18 SRAM macros. It is delivered as stepping
A, as stepping B by ECO on the A database, as stepping C by a metal-only
functional change on the B database, and from release 1.4 as a fast grade at
950 MHz. Each release is the state of main that records its release run, and
``git checkout`` of its build commit followed by ``make signoff`` rebuilds it.
``signoff run --release`` was run once on each configuration of a release, on
the databases of its release run.

The table gives the build commit, the release run and the size of the A and B
layouts of each release.

=======  ============  ==========  ============  ============  ============  ============
Release  Build commit  Run         A cells       A cell area   B cells       B cell area
                                   placed        (um2)         placed        (um2)
=======  ============  ==========  ============  ============  ============  ============
1.4      ede3379       r27         101,232       12,627.7      102,787       12,741.8
1.3      30a5b86       r25         101,232       12,627.7      102,787       12,741.8
1.2      88fd304       r18         101,518       12,607.4      101,930       12,637.4
1.1      4d2aaa4       r14         92,349        13,762.5      93,923        13,875.6
1.0      2444a30       r11, r11b   98,036        14,071.2      99,369        14,168.5
=======  ============  ==========  ============  ============  ============  ============

2 Release 1.4
===============================================================================

2.1 Sign-off
-------------------------------------------------------------------------------

Release 1.4 is the state of main that records run r27, whose layouts are built
from commit ede3379. In run r27, a clean ``make signoff`` of that commit with
``--record``, the sign-off command ended SIGNOFF PASS on A (28 checks passed),
on B (29), on C (29) and on the fast grade (28). The project's own checks
passed on all four: all 16 targets with the limits of each, the scan shift
through the 16 chains, the reset-state simulation, the read-back of each set
of views, and the spare cell check. ``signoff/pending`` holds no row.
``git checkout ede3379`` and ``make signoff`` rebuild the release.

``signoff run --release`` was run once on each of the four configurations, on
the databases of run r27, with the verdicts below.

========================================  ==================================
Configuration                             Verdict
========================================  ==================================
``signoff/jtb.toml`` (A)                  SIGNOFF PASS jtb: 29 passed
``signoff/jtb_b.toml`` (B)                SIGNOFF PASS jtb_b: 30 passed
``signoff/jtb_c.toml`` (C)                SIGNOFF PASS jtb_c: 30 passed
``signoff/jtb_fast.toml`` (fast grade)    SIGNOFF PASS jtb_fast: 29 passed
========================================  ==================================

The release runs ran two at a time with three jobs each. A first release run
of A, started beside the make run's C and grade sign-off runs, was stopped by
the kernel for lack of memory and gave no verdict. A's release run was then
run again beside B's (run record *r27: release run of release 1.4*, section
7).

2.2 Changes from release 1.3
-------------------------------------------------------------------------------

Release 1.4 adds the following to release 1.3.

* Fast grade. A new layout of A's function at 1.052 ns (950.6 MHz), built by
  ``make fast`` under ``build/jtb_fast`` with ``signoff/jtb_fast.toml``, closed
  by SLVT on the failing cones, a placement region for the cone of the tape
  ready inputs beside their pins, placement repair without its buffering pass
  and recovery (runs f01 to f07). A trial of hold multiplexers for the clock
  gates fed from ports ended over the area goal and is not taken (run f08).
* C routed with the nets of B held. The C ECO routes its 43 changed nets on
  M4 and below with every other net of B held, the change table fails on any
  net that differs from B and is not on the ECO's list, and C's sign-off holds
  every layer from V4 up to B (runs c02 and c04, section 2.6).
* C's bench checks each read of ``PATCH_LATENCY_MAX`` against the kind of
  patch since the last read, sweeps both resets in each cycle of a read with
  the outcome of each cycle given in the interface specification, and pins the
  capture cycle of a read in traffic. ``make c-faults`` shows five planted
  faults failing it (run c03).
* The SRAM-input hold gap is the router's extraction, which reads about 11%
  more capacitance than sign-off's, not the macro derate, which the flow
  already applies as sign-off does (run r26). B's 7 ps hold target is derived
  from two B databases (gaps of 6.82 and 5.21 ps, run b07), and the B ECO
  stops when its own view lies under the target. The slew gap measured on the
  A built to 126 ps is 3.46 ps. A margin of 5% was tried and its B broke B's
  transition limit, so the margin stays at 10%.

2.3 Layouts
-------------------------------------------------------------------------------

None of these changes touches A's repair, so A and B of release 1.4 are the
layouts of release 1.3. Run r27 rebuilt their final DEF, netlist and SPEF byte
for byte as in run r25, the C layout as in run c04 and the grade as in run
f07. The sign-off figures that it wrote to ``runs/signoff.csv`` equal those of
these runs. C's rows, last written from the C of run r25, now give the
contained C's 127.13 mW and 902,462 um of wire.

A is built to its own limits. The repair slew margin of 10% aims at 126 ps,
14 ps under A's 140 ps limit and four times the largest gap of 3.46 ps by
which the flow's transition read under sign-off's on the A built to 126 ps
(run r26, run record *r26: transitions of A against sign-off*). The B ECO
takes B's 100 ps alone. A's hold margin is 6 ps, from A's own correlation
between the flow at FF and sign-off. Under 20 ps of sign-off slack the flow
read at most 5.87 ps more (run record *r23: electrical and hold margins of A
from A's own correlation*).

The B ECO repairs hold to 7 ps, from the largest gaps between its FF session
and sign-off on two B databases (6.82 and 5.21 ps, run record *b07: B hold
target from two databases and the ECO's own stop*). It stops when its own
view lies under that target, and fails on any hold endpoint whose fan-in has
no setup budget. Run b06b, a record run at an 8 ps target on the A database
of commit 3a76591, placed 55 delay cells by budget with setup met (run record
*b06: B hold target and the budgeted hold repair on a new A*).

The base layers of A carry 79 spare clusters (711 cells, 49.5 um2), placed
after global placement by density, in the register port corner and for reach,
with every standard cell within 22.6 um of a whole cluster (``make
check-spares``). Stepping C makes the two high-water marks clear-on-read and
gives ``ID`` the value 0x4A54_4203. Its RTL, model and bench are patches in
``eco/c/`` applied under the build folder, and the patched RTL synthesized
with the release's script is the reference of its proof. The C ECO maps the
20 new gates to free spares by load, ties released spares again by function
and routes only the changed nets, on M4 and below with every other net of B
held. It adds, moves, resizes and removes no cell of B, and sign-off's frozen
check of C holds ports, pins, outline, clock tree, base layers and every layer
from V4 to M9 to B.

The router's marker reports of the first global route and the first detailed
route are kept, and ``make check-cell-access`` reads them, stopping when a
count differs from the stage's own figure. A build with the fractional-drive
cells barred had more first-pass congestion markers (261 against 222) and
787.6 um2 more area, so those cells stay free (run record *r20: pin access of
the fractional-drive cells*). The lane decode flops of ``u_depth`` are placed
in one region beside the prefix (run record *r21: lane class flops of the
depth unit placement*), and the clock tree stage takes out leaf buffers that
hang alone behind another buffer (run record *r22: serial leaf stages of the
clock tree*). The worst path of each input port is given in the *Honesty-JTB
Specification and Plan*, section 4.2, from the release timing (``make
input-paths``).

2.4 Hand-off views
-------------------------------------------------------------------------------

The hand-off views of each stepping and of the grade are built and never
committed. The table gives the target and folder of each set.

===========  =====================================  ====================  ========================
Set          Views                                  Target                Folder
===========  =====================================  ====================  ========================
A            GDS, LEF, Liberty at SS, TT and FF,    ``make views``        ``build/jtb/views``
             netlist, SPEF per corner, func and
             shift SDC
B            the same, from the ECO database        ``make views-b``      ``build/eco/views``
C            the same, from the C ECO database      ``make views-c``      ``build/eco_c/views``
Fast grade   the same, from the grade's database    ``make views-fast``   ``build/jtb_fast/views``
Any set      read-back at a top                     ``make check-views``
                                                    with ``VIEWS_DIR``
                                                    and ``VIEW_NAME``
===========  =====================================  ====================  ========================

``make signoff`` builds and reads back all four sets, and in run r27 each read
back with PASS. The open items of the release are the weaknesses of section
7, and section 13 of the *Honesty-JTB Integration Notes* gives them for chip
integration.

2.5 Changes of B by region
-------------------------------------------------------------------------------

The ECO of stepping B split nets whose transition exceeded B's 100 ps limit
with buffers, upsized 33 drivers, added 3 hold cells to reach its 7 ps hold
target, and moved no cell of A. Most of the added cells sit in the pin
channels of the SRAM macros, each before an SRAM input. The table gives the
instances that it changed, counted by ``eco/count_changes.py`` on the A
database of the release run r25 (``make eco``), which run r27 repeats count
for count. The share and the limit are given against the base of the sign-off
goal, the placed cells of B (``placed_cells`` of the B sign-off report, taps
and macros left out).

====================================  =======  ========  ======  =========
Region                                Added    Resized   Moved   Changed
====================================  =======  ========  ======  =========
West strip                            0        0         0       0
Southwest corner                      0        0         0       0
West half, middle band                53       5         0       58
West half, north and south            38       7         0       45
West half, stack bank channels        550      0         0       550
Middle, router gap                    100      15        0       115
East half, middle band                51       5         0       56
East half, north and south            15       0         0       15
East half, tape bank channels         618      0         0       618
East end, north and south             0        0         0       0
East end, patch-queue channels        129      1         0       130
East strip                            1        0         0       1
Total                                 1,555    33        0       1,588
Share of 102,787 placed cells of B                               1.54%
Limit, 3%                                                        3,083
====================================  =======  ========  ======  =========

In runs r25 and r27 the sign-off goal ``instance_change_pct`` read 1.54%
(release 1.2, run r18: 0.40%, when A was repaired to B's transition target).

2.6 Changes of C
-------------------------------------------------------------------------------

The C ECO (``make eco-c``, table ``eco/c_changes.py``) uses 20 spares,
releases none, and routes 43 nets again with every other net of B held, on M4
and below. The change table finds exactly those 43 nets differing from B, and
``make eco-c`` fails on any other. In release 1.3 (run r25) the table listed
46, because three neighbours of the new wires had been moved by the detailed
route, which took C's changes up to M7 (run record *c02: stepping C routed
with the nets of B held*). The comparison of all 734,956 cells finds every
one with the master, place and orientation of B. The tables are those of run
c02b, whose C DEF the builds of runs c04 and r27 repeat byte for byte.

The spares used and the logic spares left are given below by region.

================================  ==============================  ======  ===========
Region                            Spares used, by function        Used    Logic
                                                                          spares left
================================  ==============================  ======  ===========
West strip                        none                            0       28
Southwest corner                  2 NAND2, 1 NOR2, 2 OAI22,       8       20
                                  2 INV, 1 BUF
West half, middle band            none                            0       70
West half, north and south        2 NAND2, 1 NOR2, 1 AOI22,       12      93
                                  2 OAI22, 2 INV, 4 BUF
West half, stack bank channels    none                            0       28
Middle, router gap                none                            0       142
East half, middle band            none                            0       66
East half, north and south        none                            0       17
East half, tape bank channels     none                            0       6
East end, north and south         none                            0       0
East end, patch-queue channels    none                            0       28
East strip                        none                            0       35
Total                             4 NAND2, 2 NOR2, 1 AOI22,       20      533
                                  4 OAI22, 4 INV, 5 BUF
================================  ==============================  ======  ===========

C changes the wires and vias of the masks V1, M2, V2, M3, V3 and M4. On M1 it
changes only the enclosures of the V1 vias that it adds and removes, and no M1
wire. The base layers and every mask from V4 up are those of B, and the
frozen check of the C sign-off holds V4 to M9. No clock net differs from B.
The wires and vias removed and added are given below by layer.

=====  =====  =======  =====
Layer  Kind   Removed  Added
=====  =====  =======  =====
V1     vias   89       109
M2     wires  132      160
V2     vias   86       135
M3     wires  62       121
V3     vias   7        65
M4     wires  5        35
=====  =====  =======  =====

3 Release 1.3
===============================================================================

Release 1.3 is the state of main that records run r25, whose layouts are built
from commit 30a5b86. In run r25 the sign-off command ended SIGNOFF PASS on A
(28 checks passed), on B (29) and on C (29), every own check passed on all
three, and the cell-area goal of 12,760 um2 was met on each. Its C was routed
by the ECO's own detailed route, which moved three neighbouring nets and took
C's changes up to M7 (run record *c02: stepping C routed with the nets of B
held*).

``signoff run --release`` was run once on each stepping, on the databases of
run r25, with the verdicts below.

==========================  ==============================
Configuration               Verdict
==========================  ==============================
``signoff/jtb.toml`` (A)    SIGNOFF PASS jtb: 29 passed
``signoff/jtb_b.toml`` (B)  SIGNOFF PASS jtb_b: 30 passed
``signoff/jtb_c.toml`` (C)  SIGNOFF PASS jtb_c: 30 passed
==========================  ==============================

The first release run of A was stopped by the kernel for lack of memory while
it ran beside the other runs, and gave no verdict. A's release run was run
again alone (run record *r25: release run of release 1.3*, section 7).

``git checkout 30a5b86`` and ``make signoff`` rebuild it.

4 Release 1.2
===============================================================================

Release 1.2 is the state of main that records run r18, a clean ``make
signoff`` of commit 88fd304. Its A layout held 12,607.4 um2 of standard cells
and 101,518 placed cells (12,637.4 um2 and 101,930 in B). The sign-off command
ended SIGNOFF PASS on A (28 checks passed) and on B (29 checks passed).

``signoff run --release`` was run once on each stepping, on the databases of
run r18, with the verdicts below.

==========================  ==============================
Configuration               Verdict
==========================  ==============================
``signoff/jtb.toml`` (A)    SIGNOFF PASS jtb: 29 passed
``signoff/jtb_b.toml`` (B)  SIGNOFF PASS jtb_b: 30 passed
==========================  ==============================

Its A was repaired to B's 95 ps transition target, and its B ECO added 412
buffers and no hold cell. ``git checkout 88fd304`` and ``make signoff``
rebuild it.

5 Release 1.1
===============================================================================

Release 1.1 is the state of main that records run r14, a clean ``make
signoff`` of commit 4d2aaa4. Its A layout held 13,762.5 um2 of standard cells
and 92,349 placed cells (13,875.6 um2 and 93,923 in B). The sign-off command
ended SIGNOFF OPEN on A (27 checks passed) and on B (28 checks passed), with
only the cell area goal of 12,700 um2 open.

``signoff run --release`` was run once on each stepping, on the databases of
run r14, with the verdicts below.

==========================  =========================================================
Configuration               Verdict
==========================  =========================================================
``signoff/jtb.toml`` (A)    SIGNOFF FAIL jtb: 28 passed; failed: goals (cell area)
``signoff/jtb_b.toml`` (B)  SIGNOFF FAIL jtb_b: 29 passed; failed: goals (cell area)
==========================  =========================================================

``git checkout 4d2aaa4`` and ``make signoff`` rebuild it.

6 Release 1.0
===============================================================================

Release 1.0 is commit 2444a30, which records run r11b, a clean ``make
signoff`` of commit 917692a. Its layouts are those of runs r11 and r11b, with
14,071.2 um2 of standard cells and 98,036 placed cells in A (14,168.5 um2 and
99,369 in B). The sign-off command ended SIGNOFF PASS on A (28 checks) and on
B (29 checks) in run r11b.

``signoff run --release`` was run once on each stepping, on the databases of
run r11, with the verdicts below.

==========================  ==============================
Configuration               Verdict
==========================  ==============================
``signoff/jtb.toml`` (A)    SIGNOFF PASS jtb: 29 passed
``signoff/jtb_b.toml`` (B)  SIGNOFF PASS jtb_b: 30 passed
==========================  ==============================

``git checkout 2444a30`` and ``make signoff`` rebuild it.

7 Known weaknesses
===============================================================================

The weaknesses below stand in the RTL of release 1.5 and the layouts of
release run r37 (run records *d01: four RTL defects of release 1.4 and their
mends*, *d02: record buffer counted by record*, *d03: second insert port on
the completion buffers* and *r37: clock tree and grade closure, release run
of the mends*). The first fourteen come from the work of release 1.5, which is
not signed off.

* Patch records for tape rows still in the window take a write and a read of
  the single patch queue port each, so they pass at one every two cycles.
  Nests that close together with their starts four or eight slots apart make
  such records faster than that at every drain level, and the run
  ``record_spread`` stalls the input 518 and 448 cycles inside the window
  (*Honesty-JTB Design Review*, DR-26). At ``DRAIN_LEVEL`` 1 every close makes
  a record, and ``record_rate`` stalls the input 862 cycles (DR-24); with ``+drain``
  at 2, 3 to 8, 12, 16, 32, 64 and 120 it runs without a stall (RTL of commit
  2ebb0da). The interface specification (section 7.3) keeps
  the input rate only from 16 up, so this part of the run asks more than the
  specification states. Both runs fail and are listed in
  ``signoff/pending``.
* A document that nests past the window and makes records faster than one a
  cycle stalls the input more than one cycle a refill. Two deep parts of the
  bursts run, seen with ``+keep_going``, stall 49 and 40 cycles for 14
  refills, because their records enter the patch queue at one a cycle through
  its single port while their closes come at eight a beat (*Honesty-JTB
  Specification and Plan*, section 9.4). The run ``record_refill`` nests 128
  arrays of three numbers each and stalls 21 cycles for its 14 refills, at
  ``DRAIN_LEVEL`` 64 and 120. The bursts and ``record_refill`` runs fail, and
  the bench, coverage, mutant and gate-level checks are open in
  ``signoff/pending``.
* The second insert port adds 604.8 um2 and 8,027 cells at synthesis. A,
  B and the fast grade miss their cell area goals by more than before:
  14,266, 14,371 and 14,862 um2 against 12,760, 12,760 and 13,400 (run r37;
  13,225, 13,333 and 13,945 um2 in run r33). The record buffer counted by
  record adds 378.0 um2 at synthesis. B adds its transition buffers to A.
* The clock tree of A, and so of B and C, inserts 342.3 ps at SS with 63.7 ps
  of skew, 7.7 ps inside the 350 ps cap, only because the tree stage now takes
  the builder's root buffer at the port out, sizes the cells on the paths of
  late sinks and moves late clock gates one level up (388.2 ps before, run
  r36). The tree varies with the netlist, and the margin is small.
* The fast grade fills 54.4% of its core against the 54% cap (own check), and
  misses no other target of its own. Its repairs run without sizing in the
  tree and route stages and its placement is repaired again after
  legalization, and its recovery after routing gives back nothing. Most of
  the area that the route stage adds is hold buffers.
* The grade's tree stage sizes up the clock cells on the paths of its latest
  sinks, splits a leaf net that then switches slower than 80 ps in its
  estimate, and takes sizes back where that is not enough (run records *f15:
  the grade's late clock sinks* and *f18: slew of the grade's sized clock
  leaves*). The bound of 80 ps rests on one net of release run r33, which
  read 88.0 ps in the tree stage and 102.8 ps routed.
* The second insert port's room check is met only by the runs ``review`` and
  ``bursts``; no bench part places three or more completions in one bank at
  0, 1 and 2 free places on purpose. No bench part inserts a completion
  through the second port in the cycle that its row is merged on the read
  side.
* C needs a spare cluster at a named site beside the register port's read
  data, because the clusters of A's rules lay 18.4 um from the OAI32xp33 that
  drives ``u_regs.u_port.reg_rdata[1]`` (run record *c06: C's spare loads on
  the record buffer layout*).
* The sign-off command's RTL check fails on B and the fast grade of release
  run r37 on register pairing (47 RTL and 10 final-netlist registers without
  a partner), and passed A's final netlist in the same run after failing it
  the same way in a trial run. The equivalence proofs of the flow stand in
  (``signoff/pending``, rows ``jtb_b:rtl``, ``jtb_c:rtl`` and
  ``jtb_fast:rtl``).
* The input now opens 27 to 34 ``clk`` edges after the core reset ends, against
  7 before, because the core waits for an update sent after its reset.
* The proof that mutant 106 (``t_read`` stuck at 1 in the issue term that the
  bank buffers see) changes no output no longer holds after the buffer mend,
  and no bench run checks the case in which it differs: an empty-document beat
  held in the issue stage while a completion of the oldest row waits.
* The bench parts of bursts of closes check that the input never stalls
  (NO_STALL) instead of the lane count of 8.0 a cycle (FULL_RATE), because
  their documents end on partial beats. Their second document holds 29 numbers
  where 31 would let the descriptor links hold the input.
* Stepping C's bench list leaves out the two pressure runs at drain level 1 to
  keep to the sign-off limit of 12 runs. A and the grade still run them. It
  also leaves out ``record_rows``, ``record_rate``, ``record_spread`` and
  ``record_refill``,
  because the C model predicts uncontended latencies for drained records
  behind an earlier waiting record of the same beat and cannot predict the
  ``PATCH_LATENCY_MAX`` read after two of their parts (run record *d02:
  record buffer counted by record*). The C model still gives each bank one
  insert a beat and marks a completion that the second port takes as an
  unsure record.
* The runs ``record_rows``, ``record_rate``, ``record_spread`` and
  ``record_refill`` stand in the extra bench of the sign-off configurations,
  because the main bench already holds the twelve runs that sign-off takes. The gate-level check does
  not repeat them, and a release does not count them.
* The router's own routed passes still time on its extraction, with the
  margins of release 1.4. Only the last transition and hold passes, the final
  SPEF and the ECO sessions read sign-off's extraction (run record *k01: the
  flow correlated with sign-off*).
* The hold repair on sign-off's extraction takes back paddings and leaves the
  wires of their nets stripped. The flow routes such nets again and stops on
  any changed net without wires, after two open nets of run k01a.
* The largest timer residual stands on register port input paths (1.36 ps),
  whose input delays refer to the mean clock arrival, which the flow's timer
  and sign-off's take slightly apart. The 2.5 ps margins rest on four
  databases of A and of B.
* The route stage of the grade needed its third try, a cell moved by one
  site, to clear a marker at one flop pin once the SRAM check derate moved
  its placement.
* The C ECO finds its reset gates and ID select by the structure of B's
  netlist. On the correlated B it had to look through the hold cells and the
  inverter pairs that repair placed, and a later B can need more such rules.

* The flow reads hold at SRAM inputs up to 6.8 ps higher than sign-off,
  because the router's extraction reads more capacitance than sign-off's (run
  r26). No extraction setting of the router closed the gap, so it is covered
  by margins: 6 ps on A, B's 7 ps target from two B databases, and 6 ps on
  the fast grade, whose SRAM inputs showed up to 7.6 ps but stood 16 ps or
  more above its target (run f05).
* The recover and hold stages have an OpenROAD command path for a flow without
  the router's hooks, but it is not equivalent to the hook. In a run without
  hooks, on the routed A of an earlier commit, the recover path took its own
  recovery back and ended 8.1 um2 above the routed area, where the hook's pass
  recovers about 100 um2, and the hold path added 209 hold buffers where the
  hook's pass added none. The release figures that rest on the router's own
  commands are listed in *Tools of the jtb flow*, section 9, and the flow has
  not been run in OpenROAD.
* Each spare cluster holds one gate of each function. C used 20 of the 553
  free logic spares, 5 of them buffers, and the north and south rows of the
  east end hold none. A later change there, or one that needs state, needs new
  base layers.
* In C a register-side reset that acts between the capture of a read and the
  acknowledge loses the captured peak of the mark, as the interface
  specification gives (*Honesty-JTB Design Review*, DR-16).
* The exact reads of ``PATCH_LATENCY_MAX`` in the C bench rest on the model's
  rules for the path of each patch, taken from the tape window of the
  *Honesty-JTB Specification and Plan*, sections 2.4 and 9. Where a part runs
  under back-pressure, near a refill or near a full link queue, the rules
  leave its patches open, so the part ends with a probe document that gives a
  bank write, and its read is 7 whatever its own patches did. A hold that
  raises no stall at the input is not seen by the bench, which then rests on
  the model's margins. Patches accepted from 12 cycles before to 2 after the
  capture of a read in traffic are held to neither read, and the committed
  rules were compared with the RTL's own latency samples on the workload run
  only (run c05). The core reset fault that reorders the restart behind the
  reset cannot be seen at the ports and is kept as an equivalent fault.
* The C database is read back from the spliced DEF, so it does not carry the
  dont_touch marks of the spares, and the sign-off routing check of C ran in
  its whole run only. A changed net of C reaches 96.4 ps of transition, over
  B's 95 ps repair target and under the 100 ps limit.
* The layout of the fast grade moves far on small placement changes. On the RTL
  of release 1.4, regions moved by 1 um ended the flow's final area between
  13,459.0 and 13,894.8 um2, over the goal, and one such move left the route
  open (run f13). The clock tree stage's setup repair is capped at the area
  goal (run f12), and recovery takes its whole change back where it costs setup
  slack. The layout is the same at one, two and three threads and is built at
  three (run f14). Its end FIFO and lane decode regions overlap by 2.5 um, and
  the one cell in the overlap is moved after routing. Its two named east-end
  spare clusters stand on the nearest free rows, because the macros leave no
  free row in the east end's north and south rows, so that region still holds
  no cluster.
* B and C are ECOs on the routed A and have no placement of their own, so
  the early sign-off runs of CI judge their constraints on the global
  placement of A.
* ``make ci-lock`` fails in a checkout with no lock beside it, because the
  sign-off command then compares nothing, so it is not a step of ``make ci``.
* The placed cell count of A is 122,333 in release run r37 (101,232 in
  release 1.4) against the first estimate of 50,000, with ``STACK_WINDOW``
  already at 16, the smallest that the design admits (run record *r00: stack
  window and the placed cell count*). The planned size is corrected to the
  measured design, and section 8 of the *Honesty-JTB Specification and Plan*
  shows where the cells go.
* The clock tree varies with the netlist: run r12c reached 356.8 ps, release
  run r33 338.9 ps, release run r36 388.2 ps and release run r37, with the
  tree stage's late-branch steps, 342.3 ps, against the cap of 350 ps.
* Short documents run below 8 indexes a cycle, because each costs one partial
  beat and a last transfer on both descriptor links. The requirement covers
  sustained traffic inside a document (*Honesty-JTB Design Review*, DR-4).
* The mutant check has not run on the present RTL, because it needs every
  bench run to pass and the bursts run fails. On the RTL of release 1.4 three
  mutants of the draw survived under the release bars, which count the
  design's own bench alone (run record *r27: release run of release 1.4*,
  section 7). They were 27 (``cfg_load`` in the copy of the drain level), 91
  (bit 21 of ``stall_count`` stuck at 0) and 106, given above. ``make proofs``
  proves 27 equivalent by a miter, only while a register clock cycle holds a
  core edge and each reset lasts six edges of each clock, which the
  interface's clocks and 100 ns reset give (run record *m02: mutants 27, 91
  and 106 and the grade's own clock*). The sign-off count does not read this
  proof. Mutant 91 is caught only by the extra bench run ``stall_count``,
  which a release does not count. At the grade's clock mutant 105 also
  survived.
* The protocol model of the messages fails as the specification first stood
  (a deadlock that the forced drain now removes in the RTL). ``make model``
  keeps that run as a listed failure (*Tape Window Protocol Models*, section
  5.2).
* SRAM power and timing rest on typical-only views, so power, IR drop and the
  SRAM paths are estimates. The kit has one set of RC rules, so the SPEF of
  every corner holds the same extraction.
* The timing models leave out exceptions given with ``-through`` or ``-to``,
  and the constraints source the sign-off command's ``/opt/signoff/sdc.tcl``
  (*Honesty-JTB Integration Notes*, section 8).
* The Yosys Verilog reader alone cannot read the RTL, which needs a
  SystemVerilog frontend (*Honesty-JTB Integration Notes*, section 12).
* The first global route of A ends with 220 congestion markers against the
  adjusted capacity, which detailed routing clears, and the first detailed
  route leaves 3 markers at one SRAM pin of tape bank 7, which the route stage
  clears by routing that net again (``reports/5_1_congestion.rpt`` and
  ``reports/5_1_route_drc.rpt`` of run r25).
