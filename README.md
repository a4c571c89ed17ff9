# Honesty-JTB

Honesty-JTB is the JSON tape builder of a data-center parse accelerator. It takes
eight structural indexes a cycle on a 288-bit AXI4-Stream, gives each its nesting
depth, checks the grammar, matches brackets on a 1,024-level stack, and writes a
back-patched 64-bit tape that leaves on a 512-bit AXI4-Stream to DMA. Patches for
tape entries that have already left go out as 128-bit records, and strings and
numbers are announced on two descriptor links. It is one flat block, `jtb`, in
ASAP7 at 850 MHz, with 18 SRAM macros, delivered as stepping A and, by ECO on the
A database, stepping B.

![Floorplan of the final A layout: macros by function, standard cells by unit, clock entry at the southwest corner](doc/layout.png)

## Targets and results

The table gives each target of the specification against the final layouts of
release 1.1, run r14: `make signoff` from a clean checkout of commit 4d2aaa4
with an empty build folder. Its A layout is that of run r13 (commit c4ea9d4),
built again from the same flow scripts. Figures marked "own" come from the
project's own checks (`make check-targets check-scan check-xprop`), the others
from the sign-off command's whole run of `signoff/jtb.toml` (A) and
`signoff/jtb_b.toml` (B). The last rows give the cell area and the placed cells
of release 1.0 (run r11b) beside those of release 1.1.

| Target | Limit | A | B |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C | met | met |
| Setup slack, 35 ps uncertainty, 5% OCV | >= 0 at SS, TT and FF | +40.0 ps (SS) | +40.6 ps (SS) |
| Hold slack, 5% OCV | >= 0 at SS, TT and FF, with 5 ps (A) or 10 ps (B) | +6.3 ps (FF) | +7.2 ps (FF) |
| Max transition | 140 ps (A), 100 ps (B) | 0 pins over | 0 pins over |
| Index input / tape and patch output / descriptor output / register port | 470 / 650 / 530 / 5,000 ps | met | met |
| Clock insertion at SS, own | <= 350 ps | 325.3 ps | 325.6 ps (tree of A) |
| Clock skew at SS, own | <= 80 ps | 41.4 ps | 41.6 ps |
| SLVT share, own | <= 32% of cells | 1.1% | 1.1% |
| Hold buffers, own | < 10% of cell area | 2.50% | 2.53% |
| Static IR drop, each rail fed at its M7 block pins | < 3% per rail | 1.28% (8.9 mV) | 1.28% (9.0 mV) |
| Power over the workload (estimate) | at most 130.3 mW, the figure of release 1.0 | 128.5 mW | 128.6 mW |
| Utilization, own | 52% at RTL freeze, which sized the frozen outline | 51.6% | 51.9% |
| Routing layers and pin sides, own | M1 to M7, by interface | met | met |
| Scan shift through all 16 chains, own | 0 wrong bits | pass | pass |
| No control output unknown after reset, own | 0 | pass | pass |
| Sustained throughput (bench workload) | >= 8.0 indexes a cycle | 8.0 | 8.0 |
| Patch latency (bench workload) | <= 10 cycles | 7 | 7 |
| B instance changes (added, resized and moved) | <= 3% of placed cells | | 1.68% of 93,923 (1,574 changes) |
| B netlist against A | proved equivalent, with ports, pins, outline, clock tree, logic and placement frozen | | EQUIVALENT, frozen check passed |
| Standard-cell area | at most 12,700 um2 from release 1.1 | 13,762.5 um2 (1.0: 14,071.2) | 13,875.6 um2 (1.0: 14,168.5) |
| Cells as placed | first estimate 50,000; planned size corrected to the measured design | 92,349 (1.0: 98,036) | 93,923 (1.0: 99,369) |
| Macros | 18 | 18 | 18 |

The die is 278.694 by 149.040 um (core 274.37 by 144.72 um), fixed at RTL
freeze, with 6,541 um2 of macros. Power is given at TT over the bench
workload, an estimate, because the SRAM views are typical only.

## Status

Release 1.1 is not signed off: the cell area goal of 12,700 um2 is missed on
both steppings and stands in `signoff/pending`. In run r14 the sign-off
command ended SIGNOFF OPEN on A (27 checks passed, only the cell area goal
open) and SIGNOFF OPEN (28 checks passed, only the cell area goal open) on B. The project's own checks passed on both: all 16
targets, the scan shift through the 16 chains, the reset-state simulation and
the read-back of both sets of views.

The B hold miss of run r13, 0.13 ps at one port path of the shift mode at FF,
is mended. The ECO had timed SS and FF in one session, where the reference
latency of the port delays takes the slow value at FF as well; it now times
each corner in a session of its own, as sign-off does, and B holds +7.2 ps at
FF (run record *b04: stepping B hold timed one corner at a time*).

The area of A came down by 2.2%, from 14,071.2 to 13,762.5 um2, with clock
gates inferred for wide enables, buffering left to the placement stage, the
document-end FIFO placed at its readers, setup repair without a global sizing
pass and a hold margin taken from the flow's correlation with sign-off. Three
attempts are recorded in run record *r12: standard-cell area recovery of A*.
The best of them, with constant and equal registers left to synthesis,
reached 13,501.8 um2 but put the latest clock pin at 356.8 ps, over the cap,
and was reverted. Scan flops take 44% of the cell area, because the windows
and rows of the design are flops, so the goal needs a change of the
architecture that this release does not make.

The outline stays frozen at the size that 52% utilization gave at RTL freeze.
With the recovered area it is 51.6% full, and the own checks hold
utilization to at most 54%.

The sign-off command holds B's constraint check to the 5 ps hold uncertainty
of the included A limits, because the first clock entry that matches binds.
The B constraints set 10 ps and 100 ps, which the command's timing checks
apply, and `make signoff` holds the B constraints to both with the own
target check (*r11: closure run of both steppings*, section 5).

Known weaknesses:

- The cell area goal of release 1.1 is missed by about 1,060 um2 (A).
- The placed cell count is 92,349 against the first estimate of 50,000, with
  `STACK_WINDOW` already at 16, the smallest that the design admits
  (run record *r00: stack window and the placed cell count*). The planned
  size is corrected to the measured design, and section 8 of the
  *Honesty-JTB Specification and Plan* shows where the cells go.
- The clock insertion at SS is 325.3 ps against the cap of 350 ps, and the
  tree is sensitive to the netlist: the reverted attempt of run r12c reached
  356.8 ps.
- In B the ECO gives each failing hold endpoint a delay cell of its own, so
  the 3% change limit leaves room for about 1,300 hold cells
  (run record *b03: the rewritten B ECO*).
- The B ECO takes only its hold endpoints and its final check from the
  sessions of one corner. The chains back from an endpoint and the setup
  budget come from its session with both corners, whose setup at SS read 8 ps
  low on the A database, on the safe side. The guard of `eco/hold_scan.tcl`
  against a scene with no timed path has not been seen to fail (run record
  *b04: stepping B hold timed one corner at a time*, section 5).
- Short documents run below 8 indexes a cycle, because each costs one partial
  beat and a last transfer on both descriptor links. The requirement covers
  sustained traffic inside a document (*Honesty-JTB Design Review*, DR-4).
- Two mutants of the sign-off draw survive in runs r13 and r14, `cfg_load` in the copy of the drain level and `t_read` in a buffer's issue term. No port shows them, and `make proofs` proves them (run record *m01: surviving mutants of the sign-off draw*, section 3.4). The mutant check of A caught 96.7% of all mutants against a bar of 85%, and 90.0% of the control mutants by the design's own bench alone against a bar of 70%, which is the figure that binds at a release. With the extra bench the control figure reads 95.0%.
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
  SystemVerilog frontend (*Honesty-JTB Integration Notes*, section 10).
- The flow's layout scripts hold OpenROAD commands, but three steps are
  hooks of the router's own commands, and the flow has not been run in
  OpenROAD (*Tools of the jtb flow*, section 2).
- Global routing of A ends with an overflow count of 462, which detailed
  routing clears (0 DRC markers, sign-off `drc` and `routing` pass).

## Release 1.1

Release 1.1 is the state of main that records run r14, whose layouts are
built from commit 4d2aaa4. `signoff run --release` was run once on each
stepping, on the databases of run r14. The release bars allow no open item, so
neither can pass while the cell area goal is open.

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF FAIL jtb: 28 passed; failed: goals (cell area) |
| `signoff/jtb_b.toml` (B) | SIGNOFF FAIL jtb_b: 29 passed; failed: goals (cell area) |

The hand-off views of each stepping are built and never committed:

| Views | Target | Folder |
|---|---|---|
| A: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, func and shift SDC | `make views` | `build/jtb/views` |
| B: the same, from the ECO database | `make views-b` | `build/eco/views` |
| Read-back of a set at a top | `make check-views VIEWS_DIR=... VIEW_NAME=...` | |

`make signoff` builds and reads back both sets. In run r14 both sets read back with PASS. The open items of the
release are the weaknesses listed under Status, and section 11 of the
*Honesty-JTB Integration Notes* gives them for chip integration.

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
`eco/count_changes.py` on the A database of the release run r14 (`make eco`).
It added 1,443 buffers on nets whose transition exceeded 100 ps and 131 hold
cells (122 HB1 delay cells and 9 buffers) for the 10 ps hold uncertainty, and
it moved and resized no cell of A. Most of the buffers sit in the pin channels
of the SRAM macros, each before an SRAM input. The share and the limit are
given against the base of the sign-off goal, the placed cells of B
(`placed_cells` of the B sign-off report, taps and macros left out).

| Region | Added | Resized | Moved | Changed |
|---|---|---|---|---|
| West strip | 15 | 0 | 0 | 15 |
| Southwest corner | 16 | 0 | 0 | 16 |
| West half, middle band | 35 | 0 | 0 | 35 |
| West half, north and south | 26 | 0 | 0 | 26 |
| West half, stack bank channels | 545 | 0 | 0 | 545 |
| Middle, router gap | 79 | 0 | 0 | 79 |
| East half, middle band | 63 | 0 | 0 | 63 |
| East half, north and south | 10 | 0 | 0 | 10 |
| East half, tape bank channels | 649 | 0 | 0 | 649 |
| East end, north and south | 1 | 0 | 0 | 1 |
| East end, patch-queue channels | 132 | 0 | 0 | 132 |
| East strip | 3 | 0 | 0 | 3 |
| Total | 1,574 | 0 | 0 | 1,574 |
| Share of 93,923 placed cells of B | | | | 1.68% |
| Limit, 3% | | | | 2,817 |

In run r14 the sign-off goal `instance_change_pct` read 1.68% (run r13: 1.66%).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the reader of the router's marker reports on good and
damaged copies, the flow through global placement with the floorplan and early
constraint checks, the equivalence proof of that netlist against the RTL, and
the two formal proofs. Other targets:

| Target | What it does |
|---|---|
| `make finish` | RTL to GDS of stepping A (`build/jtb/6_final.*`) |
| `make views` | hand-off views of A: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make eco eco-gds eco-equiv` | stepping B by ECO on the A database, its GDS, and its proof against A |
| `make views-b` | the same views of stepping B from the ECO database |
| `make check-views` | reads a set of views back at a top (`VIEWS_DIR`, `VIEW_NAME`) |
| `make signoff` | rebuilds both steppings from a clean checkout with their views, and runs the sign-off command and the project's own checks on each; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
| `make check-markers` | the reader of the router's marker reports on copies of real congestion and DRC reports, which must stop on each damaged copy |
| `make equiv` / `make equiv-freeze` | the placed netlist against the RTL, and against the RTL of the freeze commit |
| `make sim` / `make sim-verilator` | the testbench runs in the four-state simulator or in Verilator |
| `make proofs` | SymbiYosys proofs of two mutants that no port can show, each also run on a broken copy that must fail (needs sby) |
| `make synth-units` | each unit synthesized alone, for the cell budget of the plan |
| `make picture` | redraws `doc/layout.png` from the final A layout |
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
