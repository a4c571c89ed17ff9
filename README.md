# Honesty-JTB

Honesty-JTB is the JSON tape builder of a data-center parse accelerator. It takes
eight structural indexes a cycle on a 288-bit AXI4-Stream, gives each its nesting
depth, checks the grammar, matches brackets on a 1,024-level stack, and writes a
back-patched 64-bit tape that leaves on a 512-bit AXI4-Stream to DMA. Patches for
tape entries that have already left go out as 128-bit records, and strings and
numbers are announced on two descriptor links. It is one flat block, `jtb`, in
ASAP7 at 850 MHz, with 18 SRAM macros, delivered as stepping A, as stepping B by
ECO on the A database, and as stepping C by a metal-only functional change on
the B database that wires spare cells of the base layers.

![Floorplan of the final A layout of run r25: macros by function, standard cells by unit, spare clusters, clock entry at the southwest corner](doc/layout.png)

The picture is drawn by `make picture` from the final A layout of run r25,
which release 1.4 (run r27) rebuilt byte for byte.

## Targets and results

The table gives each target of the specification against the final layouts of
release 1.4, run r27: `make signoff` from a clean checkout of commit ede3379
with an empty build folder, which builds A, B, C and the fast grade at 950 MHz.
Figures marked "own" come from the project's own checks (`make check-targets
check-scan check-xprop`, on C `make checks-c`, on the grade `make
checks-fast`), the others from the sign-off command's whole run of
`signoff/jtb.toml` (A), `signoff/jtb_b.toml` (B), `signoff/jtb_c.toml` (C) and
`signoff/jtb_fast.toml` (fast grade). Run r27 rebuilt the A and B layouts of
release 1.3 (run r25), the C layout of run c04 and the grade layout of run f07
byte for byte, so their figures are those of these runs. The last rows give
the cell area and the placed cells of release 1.2 (run r18) beside. Where the
grade's limit differs from A's, the cell gives it.

| Target | Limit | A | B | C | Fast grade |
|---|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C | met | met | met | met at 950.6 MHz (1.052 ns) |
| Setup slack, 35 ps uncertainty, 5% OCV | >= 0 at SS, TT and FF | +24.0 ps (SS) | +21.3 ps (SS) | +21.3 ps (SS) | +14.9 ps (SS) |
| Hold slack, 5% OCV | >= 0 at SS, TT and FF, with 5 ps (A) or 10 ps (B, C) | +10.9 ps (FF) | +6.05 ps (FF) | +6.05 ps (FF) | +8.19 ps (FF), with 10 ps |
| Max transition | 140 ps (A), 100 ps (B, C) | 0 pins over | 0 pins over | 0 pins over | 0 pins over 100 ps |
| Index input / tape and patch output / descriptor output / register port | 470 / 650 / 530 / 5,000 ps | met | met | met | met at 421 / 650 / 475 / 5,000 ps |
| Clock insertion at SS, own | <= 350 ps | 328.7 ps | 328.7 ps (tree of A) | 328.7 ps (tree of A) | 338.5 ps |
| Clock skew at SS, own | <= 80 ps | 60.5 ps | 60.5 ps | 60.5 ps | 54.1 ps |
| SLVT share, own | <= 32% of cells | 1.1% | 1.1% | 1.1% | 6.4% |
| Hold buffers, own | < 10% of cell area | 3.41% | 3.38% | 3.38% | 4.58% |
| Static IR drop, each rail fed at its M7 block pins | < 3% per rail | 1.22% (8.51 mV) | 1.24% (8.66 mV) | 1.24% (8.66 mV) | 1.42% (9.91 mV), macros at 4.5 and 2.8 mW |
| Power over the workload (estimate) | at most 128.5 mW, the figure of release 1.1 | 127.1 mW | 127.1 mW | 127.1 mW | 142.4 mW, at most 145 mW |
| Utilization, own | 52% at RTL freeze, which sized the frozen outline | 48.7% | 49.0% | 49.0% | 50.2% |
| Routing layers and pin sides, own | M1 to M7, by interface | met | met | met | met |
| Scan shift through all 16 chains, own | 0 wrong bits | pass | pass | pass | pass |
| No control output unknown after reset, own | 0 | pass | pass | pass | pass |
| Sustained throughput (bench workload) | >= 8.0 indexes a cycle | 8.0 | 8.0 | 8.0 | 8.0 |
| Patch latency (bench workload) | <= 10 cycles | 7 | 7 | 7 | 7 |
| B instance changes (added, resized and moved) | <= 3% of placed cells | | 1.54% of 102,787 (1,588 changes) | | |
| B netlist against A | proved equivalent, with ports, pins, outline, clock tree, logic and placement frozen | | EQUIVALENT, frozen check passed | | |
| C against B | no cell added, moved, resized or removed; ports, pins, outline, clock tree, base layers and the layers V4 to M9 frozen | | | 0 cells changed of 734,956 compared, frozen check passed | |
| C netlist against the patched RTL | proved equivalent to its synthesized netlist | | | EQUIVALENT | |
| Spare cells, own | at most 60 um2, every cell within 25 um of a cluster | 49.53 um2, 22.64 um | the spares of A | 20 used, 533 logic spares left | 52.66 um2 in 84 clusters, 21.67 um |
| Standard-cell area | at most 12,760 um2 (12,700 for logic and 60 for spares) | 12,627.7 um2 (1.2: 12,607.4) | 12,741.8 um2 (1.2: 12,637.4) | 12,741.8 um2 | 13,215.7 um2, at most 13,400 |
| Cells as placed | first estimate 50,000; planned size corrected to the measured design | 101,232 (1.2: 101,518) | 102,787 (1.2: 101,930) | 102,787 | 102,989 |
| Macros | 18 | 18 | 18 | 18 | 18 |

The die is 278.694 by 149.040 um (core 274.37 by 144.72 um), fixed at RTL
freeze, with 6,541 um2 of macros. Power is given at TT over the bench
workload, an estimate, because the SRAM views are typical only. B and C are
built to B's limits: 10 ps of hold uncertainty and a 100 ps transition limit.

## Status

Release 1.4 is signed off. In run r27, a clean `make signoff` of commit
ede3379 with `--record`, the sign-off command ended SIGNOFF PASS on A (28
checks passed), on B (29), on C (29) and on the fast grade (28). The
project's own checks passed on all four: all 16 targets with the limits of
each, the scan shift through the 16 chains, the reset-state simulation, the
read-back of each set of views, and the spare cell check. `signoff/pending`
holds no row. Release 1.4 adds to release 1.3:

- Fast grade. A new layout of A's function at 1.052 ns (950.6 MHz), built by
  `make fast` under `build/jtb_fast` with `signoff/jtb_fast.toml`, closed by
  SLVT on the failing cones, a placement region for the cone of the tape ready
  inputs beside their pins, placement repair without its buffering pass and
  recovery (runs f01 to f07). A trial of hold multiplexers for the clock gates
  fed from ports ended over the area goal and is not taken (run f08).
- C routed with the nets of B held. The C ECO routes its 43 changed nets on
  M4 and below with every other net of B held, the change table fails on any
  net that differs from B and is not on the ECO's list, and C's sign-off holds
  every layer from V4 up to B (runs c02 and c04, section *C changes*).
- C's bench checks each read of `PATCH_LATENCY_MAX` against the kind of
  patch since the last read, sweeps both resets in each cycle of a read with
  the outcome of each cycle given in the interface specification, and pins
  the capture cycle of a read in traffic. `make c-faults` shows five planted
  faults failing it (run c03).
- The SRAM-input hold gap is the router's extraction, which reads about 11%
  more capacitance than sign-off's, not the macro derate, which the flow
  already applies as sign-off does (run r26). B's 7 ps hold target is derived
  from two B databases (gaps of 6.82 and 5.21 ps, run b07), and the B ECO
  stops when its own view lies under the target. The slew gap measured on the
  A built to 126 ps is 3.46 ps. A margin of 5% was tried and its B broke B's
  transition limit, so the margin stays at 10%.

None of this changes A's repair, so A and B of release 1.4 are the layouts of
release 1.3: run r27 rebuilt their final DEF, netlist and SPEF byte for byte
as in run r25, the C layout as in run c04 and the grade as in run f07. The
sign-off figures that it wrote to `runs/signoff.csv` equal those of these
runs; C's rows, last written from the C of run r25, now give the contained
C's 127.13 mW and 902,462 um of wire.

A is now built to its own limits. The repair slew margin of 10% aims at 126 ps
under A's 140 ps limit, from the largest gap of 2.4 ps between the flow's
transition and sign-off's, and the B ECO takes B's 100 ps alone. A's hold
margin is 6 ps, from A's own correlation between the flow at FF and sign-off:
under 20 ps of sign-off slack the flow read at most 5.87 ps more (run record
*r23: electrical and hold margins of A from A's own correlation*). The B ECO
repairs hold to 7 ps, from the largest gaps between its FF session and
sign-off on two B databases (6.82 and 5.21 ps, run record *b07: B hold target
from two databases and the ECO's own stop*), stops when its own view lies
under that target, and fails on any hold endpoint whose fan-in has no setup
budget (run record *b06: B hold target and the budgeted hold repair on a new
A*). A record run at an 8 ps target placed 55 delay cells by budget with
setup met. The stop on the target was seen on a whole ECO whose final view
was held to 8 ps after its repair to 7 ps (`make test-eco-stop`), and the ECO
reached 9 and 14 ps when asked for them (run record *b08: the B ECO's stop on
its hold target on whole ECO runs*). The sign-off configurations list planted
faults of the project's own checks: the ECO's stop on B, and a mode that
times nothing for the ECO's corner session on B and C and for the hold
correlation session on A and the fast grade. The faults check caught each of
them, but for the release entry of the ECO's stop, which was planted by hand
(run record *b08*, sections 4 and 6).

The base layers of A carry 79 spare clusters (711 cells, 49.5 um2), placed
after global placement by density, in the register port corner and for reach,
with every standard cell within 22.6 um of a whole cluster (`make
check-spares`). Stepping C makes the two high-water marks clear-on-read and
gives `ID` the value 0x4A54_4203. Its RTL, model and bench are patches in
`eco/c/` applied under the build folder, and the patched RTL synthesized with
the release's script is the reference of its proof. The C ECO maps the 20 new
gates to free spares by load, ties released spares again by function and
routes only the changed nets, on M4 and below with every other net of B held.
It adds, moves, resizes and removes no cell of B, and sign-off's frozen check
of C holds ports, pins, outline, clock tree, base layers and every layer from
V4 to M9 to B.

The router's marker reports of the first global route and the first detailed
route are kept, and `make check-cell-access` reads them, stopping when a count
differs from the stage's own figure. A build with the fractional-drive cells
barred had more first-pass congestion markers (261 against 222) and 787.6 um2
more area, so those cells stay free (run record *r20: pin access of the
fractional-drive cells*). The lane decode flops of `u_depth` are placed in one
region beside the prefix (run record *r21: lane class flops of the depth unit placement*), and
the clock tree stage takes out leaf buffers that hang alone behind another
buffer (run record *r22: serial leaf stages of the clock tree*). The worst
path of each input port is given in the *Honesty-JTB Specification and Plan*,
section 4.2, from the release timing (`make input-paths`).

Known weaknesses:

- The flow reads hold at SRAM inputs up to 6.8 ps higher than sign-off,
  because the router's extraction reads more capacitance than sign-off's
  (run r26). No extraction setting of the router closed the gap, so it is
  covered by margins: 6 ps on A, B's 7 ps target from two B databases, and
  6 ps on the fast grade, whose SRAM inputs showed up to 7.6 ps but stood
  16 ps or more above its target (run f05).
- The recover and hold stages have an OpenROAD command path for a flow
  without the router's hooks, but it is not equivalent to the hook: in a run
  without hooks, on the routed A of an earlier commit, the recover path took
  its own recovery back and ended 8.1 um2 above the routed area, where the
  hook's pass recovers about 100 um2, and the hold path added 209 hold
  buffers where the hook's pass added none. The release figures that rest on the router's own commands are
  listed in *Tools of the jtb flow*, section 9, and the flow has not been run
  in OpenROAD.
- B has 18.2 um2 left under the cell-area goal of 12,760 um2, the least of the
  three steppings, and its ECO changed 1.54% of the placed cells (1,555
  buffers and hold cells, 33 resized drivers) against a limit of 3%.
- Each spare cluster holds one gate of each function. C used 20 of the 553
  free logic spares, 5 of them buffers, and the north and south rows of the
  east end hold none. A later change there, or one that needs
  state, needs new base layers.
- In C a register-side reset that acts between the capture of a read and the
  acknowledge loses the captured peak of the mark, as the interface
  specification gives (*Honesty-JTB Design Review*, DR-16).
- The bench of C checks a read of `PATCH_LATENCY_MAX` exactly only where
  every patch since the last read merged in staging (5 cycles). The ports
  cannot tell a bank write (7 cycles) from a record (6), so other intervals
  are held to 5 to 8 cycles and to the record latency measured at
  `m_patch_`, and a mark one cycle short there would pass (run c03). The core
  reset fault that reorders the restart behind the reset cannot be seen at
  the ports and is kept as an equivalent fault.
- The C database is read back from the spliced DEF, so it does not carry the
  dont_touch marks of the spares, and the sign-off routing check of C ran in
  its whole run only. A changed net of C reaches 96.4 ps of transition, over
  B's 95 ps repair target and under the 100 ps limit.
- The fast grade leaves 184 um2 under its area goal and 14.9 ps of setup, and
  its layout moves far on small placement changes (a region moved by 2.5 um
  cost 750 um2, run f06). It repeats only at two threads. Its end FIFO and
  lane decode regions overlap by 2.5 um, and the one cell in the overlap is
  moved after routing. Its two named east-end spare clusters stand on the
  nearest free rows, because the macros leave no free row in the east end's
  north and south rows, so that region still holds no cluster.
- B and C are ECOs on the routed A and have no placement of their own, so
  the early sign-off runs of CI judge their constraints on the global
  placement of A.
- `make ci-lock` fails in a checkout with no lock beside it, because the
  sign-off command then compares nothing and fails its run, so `make ci`
  passes only where the lock stands beside the checkout.
- The placed cell count is 101,232 against the first estimate of 50,000, with
  `STACK_WINDOW` already at 16, the smallest that the design admits
  (run record *r00: stack window and the placed cell count*). The planned
  size is corrected to the measured design, and section 8 of the
  *Honesty-JTB Specification and Plan* shows where the cells go.
- The clock insertion at SS is 328.7 ps against the cap of 350 ps, and the
  tree varies with the netlist (run r12c reached 356.8 ps).
- Short documents run below 8 indexes a cycle, because each costs one partial
  beat and a last transfer on both descriptor links. The requirement covers
  sustained traffic inside a document (*Honesty-JTB Design Review*, DR-4).
- Two mutants of the sign-off draw survive, `cfg_load` in the copy of the
  drain level and `t_read` in a buffer's issue term. No port shows them, and
  `make proofs` proves them (run record *m01: surviving mutants of the
  sign-off draw*, section 3.4).
- The protocol model of the messages fails as the specification first stood
  (a deadlock that the forced drain now removes in the RTL). `make model`
  keeps that run as a listed failure (*Tape Window Protocol Models*, section
  5.2).
- SRAM power and timing rest on typical-only views, so power, IR drop and the
  SRAM paths are estimates. The kit has one set of RC rules, so the SPEF of
  every corner holds the same extraction.
- The timing models leave out exceptions given with `-through` or `-to`, and
  the constraints source the sign-off command's `/opt/signoff/sdc.tcl`
  (*Honesty-JTB Integration Notes*, section 8).
- The Yosys Verilog reader alone cannot read the RTL, which needs a
  SystemVerilog frontend (*Honesty-JTB Integration Notes*, section 12).
- The first global route of A ends with 220 congestion markers against the
  adjusted capacity, which detailed routing clears, and the first detailed
  route leaves 3 markers at one SRAM pin of tape bank 7, which the route stage
  clears by routing that net again (`reports/5_1_congestion.rpt` and
  `reports/5_1_route_drc.rpt` of run r25).

## Release 1.4

Release 1.4 is the state of main that records run r27, whose layouts are
built from commit ede3379. `signoff run --release` was run once on each of
the four configurations, on the databases of run r27.

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF PASS jtb: 29 passed |
| `signoff/jtb_b.toml` (B) | SIGNOFF PASS jtb_b: 30 passed |
| `signoff/jtb_c.toml` (C) | SIGNOFF PASS jtb_c: 30 passed |
| `signoff/jtb_fast.toml` (fast grade) | SIGNOFF PASS jtb_fast: 29 passed |

The release runs ran two at a time with three jobs each. A first release run
of A, started beside the make run's C and grade sign-off runs, was stopped by
the kernel for lack of memory and gave no verdict; A's release run was run
again beside B's (run record *r27: release run of release 1.4*, section 7).

The hand-off views of each stepping and of the grade are built and never
committed:

| Views | Target | Folder |
|---|---|---|
| A: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, func and shift SDC | `make views` | `build/jtb/views` |
| B: the same, from the ECO database | `make views-b` | `build/eco/views` |
| C: the same, from the C ECO database | `make views-c` | `build/eco_c/views` |
| Fast grade: the same, from the grade's database | `make views-fast` | `build/jtb_fast/views` |
| Read-back of a set at a top | `make check-views VIEWS_DIR=... VIEW_NAME=...` | |

`make signoff` builds and reads back all four sets, and in run r27 each read
back with PASS. The open items of the release are the weaknesses listed under
Status, and section 13 of the *Honesty-JTB Integration Notes* gives
them for chip integration. `git checkout ede3379` and `make signoff` rebuild
it.

## Release 1.3

Release 1.3 is the state of main that records run r25, whose layouts are
built from commit 30a5b86. In run r25 the sign-off command ended SIGNOFF PASS
on A (28 checks passed), on B (29) and on C (29), every own check passed on
all three, and the cell-area goal of 12,760 um2 was met on each. Its C was
routed by the ECO's own detailed route, which moved three neighbouring nets
and took C's changes up to M7 (run record *c02: stepping C routed with the
nets of B held*). `signoff run --release` was run once on each stepping, on
the databases of run r25.

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF PASS jtb: 29 passed |
| `signoff/jtb_b.toml` (B) | SIGNOFF PASS jtb_b: 30 passed |
| `signoff/jtb_c.toml` (C) | SIGNOFF PASS jtb_c: 30 passed |

The first release run of A was stopped by the kernel for lack of memory while
it ran beside the other runs, and gave no verdict; A's release run was run
again alone (run record *r25: release run of release 1.3*, section 7).

`git checkout 30a5b86` and `make signoff` rebuild it.

## Release 1.2

Release 1.2 is the state of main that records run r18, a clean `make signoff`
of commit 88fd304. Its A layout held 12,607.4 um2 of standard cells and
101,518 placed cells (12,637.4 um2 and 101,930 in B). The sign-off command
ended SIGNOFF PASS on A (28 checks passed) and on B (29 checks passed), and
`signoff run --release` was run once on each stepping, on the databases of run
r18:

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF PASS jtb: 29 passed |
| `signoff/jtb_b.toml` (B) | SIGNOFF PASS jtb_b: 30 passed |

Its A was repaired to B's 95 ps transition target, and its B ECO added 412
buffers and no hold cell. `git checkout 88fd304` and `make signoff` rebuild it.

## Release 1.1

Release 1.1 is the state of main that records run r14, a clean `make signoff`
of commit 4d2aaa4. Its A layout held 13,762.5 um2 of standard cells and 92,349
placed cells (13,875.6 um2 and 93,923 in B). The sign-off command ended
SIGNOFF OPEN on A (27 checks passed) and on B (28 checks passed), with only the
cell area goal of 12,700 um2 open, and `signoff run --release` was run once on
each stepping, on the databases of run r14:

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF FAIL jtb: 28 passed; failed: goals (cell area) |
| `signoff/jtb_b.toml` (B) | SIGNOFF FAIL jtb_b: 29 passed; failed: goals (cell area) |

`git checkout 4d2aaa4` and `make signoff` rebuild it.

## Release 1.0

Release 1.0 is commit 2444a30, which records run r11b, a clean `make signoff`
of commit 917692a. Its layouts are those of runs r11 and r11b, with 14,071.2
um2 of standard cells and 98,036 placed cells in A (14,168.5 um2 and 99,369 in
B). The sign-off command ended SIGNOFF PASS on A (28 checks) and on B (29
checks) in run r11b, and `signoff run --release` was run once on each
stepping, on the databases of run r11:

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF PASS jtb: 29 passed |
| `signoff/jtb_b.toml` (B) | SIGNOFF PASS jtb_b: 30 passed |

`git checkout 2444a30` and `make signoff` rebuild it.

## B changes by region

The ECO of stepping B changed the instances below, counted by
`eco/count_changes.py` on the A database of the release run r25 (`make eco`),
which run r27 repeats count for count.
It split nets whose transition exceeded B's 100 ps limit with buffers, upsized
33 drivers, added 3 hold cells to reach its 7 ps hold target, and moved no
cell of A. Most of the added cells sit in the pin channels of the SRAM macros,
each before an SRAM input. The share and the limit are given against the base
of the sign-off goal, the placed cells of B (`placed_cells` of the B sign-off
report, taps and macros left out).

| Region | Added | Resized | Moved | Changed |
|---|---|---|---|---|---|
| West strip | 0 | 0 | 0 | 0 |
| Southwest corner | 0 | 0 | 0 | 0 |
| West half, middle band | 53 | 5 | 0 | 58 |
| West half, north and south | 38 | 7 | 0 | 45 |
| West half, stack bank channels | 550 | 0 | 0 | 550 |
| Middle, router gap | 100 | 15 | 0 | 115 |
| East half, middle band | 51 | 5 | 0 | 56 |
| East half, north and south | 15 | 0 | 0 | 15 |
| East half, tape bank channels | 618 | 0 | 0 | 618 |
| East end, north and south | 0 | 0 | 0 | 0 |
| East end, patch-queue channels | 129 | 1 | 0 | 130 |
| East strip | 1 | 0 | 0 | 1 |
| Total | 1,555 | 33 | 0 | 1,588 |
| Share of 102,787 placed cells of B | | | | 1.54% |
| Limit, 3% | | | | 3,083 |

In runs r25 and r27 the sign-off goal `instance_change_pct` read 1.54% (release 1.2,
run r18: 0.40%, when A was repaired to B's transition target).

## C changes

The C ECO changes B as below (`make eco-c`, table `eco/c_changes.py`). It uses
20 spares, releases none, and routes 43 nets again with every other net of B
held, on M4 and below. The change table finds exactly those 43 nets differing
from B, and `make eco-c` fails on any other. In release 1.3 (run r25) the
table listed 46: three neighbours of the new wires had been moved by the
detailed route, which took C's changes up to M7 (run record c02). The
comparison of all 734,956 cells finds every one with the master, place and
orientation of B. The tables are those of run c02b, whose C DEF the builds of
runs c04 and r27 repeat byte for byte.

| Region | Spares used, by function | Used | Logic spares left |
|---|---|---|---|
| West strip | none | 0 | 28 |
| Southwest corner | 2 NAND2, 1 NOR2, 2 OAI22, 2 INV, 1 BUF | 8 | 20 |
| West half, middle band | none | 0 | 70 |
| West half, north and south | 2 NAND2, 1 NOR2, 1 AOI22, 2 OAI22, 2 INV, 4 BUF | 12 | 93 |
| West half, stack bank channels | none | 0 | 28 |
| Middle, router gap | none | 0 | 142 |
| East half, middle band | none | 0 | 66 |
| East half, north and south | none | 0 | 17 |
| East half, tape bank channels | none | 0 | 6 |
| East end, north and south | none | 0 | 0 |
| East end, patch-queue channels | none | 0 | 28 |
| East strip | none | 0 | 35 |
| Total | 4 NAND2, 2 NOR2, 1 AOI22, 4 OAI22, 4 INV, 5 BUF | 20 | 533 |

C changes the masks V1, M2, V2, M3, V3 and M4, and M1 only under the
enclosures of V1 vias. Every mask from V4 up is that of B, and the frozen check
of the C sign-off holds V4 to M9. No clock net differs from B.

| Layer | Kind | Removed | Added |
|---|---|---|---|
| V1 | vias | 89 | 109 |
| M2 | wires | 132 | 160 |
| V2 | vias | 86 | 135 |
| M3 | wires | 62 | 121 |
| V3 | vias | 7 | 65 |
| M4 | wires | 5 | 35 |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (design, bench,
coverage, mutants), the lock check of all four configurations (`make
ci-lock`), the reader of the router's marker reports on good and damaged
copies, the cell access table on good and damaged marker reports (`make
check-cell-access`), the spare cell check on generated layouts (`make
test-spares`), the flow of A through global placement with the floorplan
check and the sign-off command's early run, the early runs of B and C on that
placement and of the fast grade on its own global placement (`make
ci-early`), the equivalence proof of the placed netlist against the RTL, the
two formal proofs, and the tests of the B hold budget and target and of the C
change table (`make test-eco`).

The lock check takes the exit status of the sign-off command alone. Where no
lock stands beside the checkout, the command compares nothing and fails its
run, so `make ci-lock` fails and `make ci` ends with that step failed: a lock
that was not compared is not counted as a pass. Other targets:

| Target | What it does |
|---|---|
| `make finish` | RTL to GDS of stepping A (`build/jtb/6_final.*`), through the stages synth, floorplan, global, spares (spare cell clusters), place, cts, route, recover (area recovery after routing), hold (hold at FF alone) and finish |
| `make views` | hand-off views of A: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make eco eco-gds eco-equiv` | stepping B by ECO on the A database, its GDS, and its proof against A |
| `make views-b` | the same views of stepping B from the ECO database |
| `make c-sources c-cases c-synth` | stepping C's RTL, model and bench patched from `eco/c/` under `build/c`, its expected values from the patched model, and the reference netlist of the patched RTL |
| `make c-faults` | the C bench on the patched RTL and on a copy with each fault of `eco/c/faults/` planted (`build/c/faults/`); fails unless the unfaulted RTL passes every run and each fault fails one; `make c-faults-four-state` repeats it four-state |
| `make eco-c eco-c-gds eco-c-equiv` | stepping C by a metal-only ECO on the B database, its change table (`build/eco_c/reports/c_changes.rst`), its GDS and its proof against the reference netlist |
| `make views-c` / `make checks-c` | the views of stepping C, and the own checks of C with B's limits |
| `make eco-hold-gap` | pairs the hold of every B endpoint in the ECO's FF session with the sign-off slack check, for the ECO's hold target |
| `make fast` / `make views-fast` | the fast grade at 950 MHz under `build/jtb_fast`, at two threads (`FAST_THREADS`), and its views; `FAST_GATE_LEVER=1` builds the hold multiplexer trial of run f08 |
| `make signoff-fast` / `make checks-fast` / `make stepping-fast` | the sign-off command on the fast grade, its own checks with its limits and the read-back of its views, and both |
| `make fast-endpoints` | the failing setup endpoints of a grade stage by class (`CLASS_STAGE`) |
| `make check-views` | reads a set of views back at a top (`VIEWS_DIR`, `VIEW_NAME`) |
| `make signoff` | rebuilds the three steppings and the fast grade from a clean checkout with their views, and runs the sign-off command and the project's own checks on each; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `build/status/` holds each part's log and exit status |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
| `make check-spares` | the spare cells of a final layout (`CHECK_BUILD`) by region, with their area, ties and reach, against the plan and against the spares stage of A; `SPARES_FLAGS=--allow-used` for stepping C |
| `make test-spares` | the spare cell check on a generated layout and on copies damaged one way each, every one of which must fail |
| `make check-cell-access` | the cell access table of `scripts/cell_access.py` on copies of first-pass marker reports, which must stop on a later pass's report and on counts that differ from the stage's figure |
| `make depth-path` / `make clock-leaves` | the spread of the depth unit and its worst `decode_reach` path at global placement and placement, and the leaf buffers of the tree that hang behind another buffer |
| `make test-hold-scan` / `make test-hold-endpoints` | the ECO's FF corner session on a B or C database (`HOLD_SCAN_BUILD`), and the hold correlation session at FF on a final layout (`CHECK_BUILD`, or `test-hold-endpoints-fast` for the grade), each of which must time its modes; the planted faults of the sign-off configurations make a mode time nothing and see them stop |
| `make test-eco-stop` | the B ECO on the A database with its final view held to 8 ps (`ECO_STOP_TARGET`), which must stop on its hold target and keep no B database |
| `make early` / `make early-fast` / `make ci-early` | the sign-off command's early run of A, of the fast grade and of B, C and the grade, each on a global placement |
| `make check-markers` | the reader of the router's marker reports on copies of real congestion and DRC reports, which must stop on each damaged copy |
| `make equiv` / `make equiv-freeze` | the placed netlist against the RTL, and against the RTL of the freeze commit |
| `make sim` / `make sim-verilator` | the testbench runs in the four-state simulator or in Verilator |
| `make proofs` | SymbiYosys proofs of two mutants that no port can show, each also run on a broken copy that must fail (needs sby) |
| `make synth-units` | each unit synthesized alone, for the cell budget of the plan |
| `make picture` | redraws `doc/layout.png` from the final A layout |
| `make input-paths` | the worst setup and hold path of each input and the clock arrivals of a signed-off build (`INPUT_BUILD`, `ECO_BUILD`), for the port tables of the plan and the integration notes |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

The build tree is `build/`. The tools that synthesize, place and route,
simulate and prove equivalence, their versions and which tool runs each step
are given in *Tools of the jtb flow*, sections 1 and 2, in `tools/`. Every
command line that names them lives under `tools/`.

## Required tools

The installed `signoff` command is the project's sign-off, and only its verdict
SIGNOFF PASS means signed off. The flow also needs the synthesis,
place-and-route, simulation and equivalence tools of *Tools of the jtb flow*
(`tools/`), OpenROAD and OpenSTA for the read-back of the views, KLayout for
the GDS merge and its Python module (`$PYTHON_EXE`) for the picture, Verilator,
SymbiYosys, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. The constraints source the sign-off command's
`/opt/signoff/sdc.tcl` for the port budgets, and a top that reads them must
find it there.

## Documents

The documents of the block are listed below with the folder that holds them.

| Document | Folder | Contents |
|---|---|---|
| *Honesty-JTB Specification and Plan* | `doc/` | the specification: units, pipeline, memories, clocks, floorplan, clock tree, grid, budgets, sizes and the ECO plan |
| *Honesty-JTB Interface Specification* | `doc/` | ports, formats, registers, order rules and reset behaviour |
| *Honesty-JTB Integration Notes* | `doc/` | notes for chip integration and the hand-off views |
| *Honesty-JTB Design Review* | `doc/` | review findings and the tests that cover them |
| *Tape Window Protocol Models* | `doc/` | the Murphi models of the tape window and stack pipeline |
| *Tools of the jtb flow* | `tools/` | tool versions and the tool of each step |
| Run records | `runs/` | the run table and a record of each run that decided something, titled by run |
