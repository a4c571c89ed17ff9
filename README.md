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
closure run r11b: `make signoff` from a clean checkout of commit 917692a with
an empty build folder (run record *r11: closure run of both steppings*,
sections 3 and 4). Figures marked "own" come from the project's own checks
(`make check-targets check-scan check-xprop`), the others from the sign-off
command's whole run of `signoff/jtb.toml` (A) and `signoff/jtb_b.toml` (B).

| Target | Limit | A | B |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C | met | met |
| Setup slack, 35 ps uncertainty, 5% OCV | >= 0 at SS, TT and FF | +20.3 ps (SS) | +21.2 ps (SS) |
| Hold slack, 5% OCV | >= 0 at SS, TT and FF, with 5 ps (A) or 10 ps (B) | +14.1 ps (FF) | +9.1 ps (FF) |
| Max transition | 140 ps (A), 100 ps (B) | 0 pins over, worst 112.3 ps | 0 pins over, worst 99.5 ps |
| Index input / tape and patch output / descriptor output / register port | 470 / 650 / 530 / 5,000 ps | met | met |
| Clock insertion at SS, own | <= 350 ps | 325.1 ps | 325.1 ps (tree of A) |
| Clock skew at SS, own | <= 80 ps | 35.3 ps | 35.3 ps |
| SLVT share, own | <= 32% of cells | 1.2% | 1.1% |
| Hold buffers, own | < 10% of cell area | 2.70% | 2.68% |
| Static IR drop, each rail fed at its M7 block pins | < 3% per rail | 1.30% (9.1 mV) | 1.30% (9.1 mV) |
| Utilization, own | 52% | 52.4% | 52.6% |
| Routing layers and pin sides, own | M1 to M7, by interface | met | met |
| Scan shift through all 16 chains, own | 0 wrong bits | pass | pass |
| No control output unknown after reset, own | 0 | pass | pass |
| Sustained throughput (bench workload) | >= 8.0 indexes a cycle | 8.0 | 8.0 |
| Patch latency (bench workload) | <= 10 cycles | 7 | 7 |
| B instance changes (added, resized and moved) | <= 3% of placed cells | | 1.35% of 99,369 |
| B netlist against A | proved equivalent, with ports, pins, outline, clock tree and logic frozen | | EQUIVALENT, 0 frozen items changed |
| Cells as placed | first estimate 50,000; planned size corrected to the measured design | 98,036 | 99,369 |
| Macros | 18 | 18 | 18 |

The die is 278.694 by 149.040 um (core 274.37 by 144.72 um), fixed at RTL
freeze, with 6,541 um2 of macros and 14,071 um2 of standard cells in A. Power
over the workload is 130.3 mW at TT for either stepping, an estimate, because
the SRAM views are typical only.

## Status

Both steppings are signed off. In the closure run r11b, `make signoff` from a
clean checkout of commit 917692a, the sign-off command ended SIGNOFF PASS on A
(28 checks passed) and on B (29 checks passed, with the instance-change goal
and the frozen A design), and the project's own checks passed on both. The
first closure run, r11 at commit 56842e1, built the same layouts and ended with
the same verdicts, but its own scan shift and reset-state simulations stopped
on the model of an RVT clock gate that they had not been given. Commit 917692a
adds it. The RTL is frozen at commit f411a91, and its only later change is the
equivalent rewrite of the window slot remainders that the `rtl` check's memory
called for (run record *r09: memory of the sign-off RTL reader*). No item is
pending in `signoff/pending`.

The sign-off command holds B's constraint check to the 5 ps hold uncertainty
of the included A limits, because the first clock entry that matches binds.
The B constraints set 10 ps and 100 ps, which the command's timing checks
applied, and `make signoff` holds the B constraints to both with the own
target check (*r11: closure run of both steppings*, section 5).

Known weaknesses:

- The placed cell count is 98,036 against the first estimate of 50,000, with
  `STACK_WINDOW` already at 16, the smallest that the design admits
  (run record *r00: stack window and the placed cell count*). The planned
  size is corrected to the measured design, and section 8 of the
  *Honesty-JTB Specification and Plan* shows where the cells go.
- The clock insertion at SS is 325.1 ps against the cap of 350 ps.
- Short documents run below 8 indexes a cycle, because each costs one partial
  beat and a last transfer on both descriptor links. The requirement covers
  sustained traffic inside a document (*Honesty-JTB Design Review*, DR-4).
- Two mutants of the sign-off draw survive, `cfg_load` in the copy of the
  drain level and `t_read` in a buffer's issue term, and at the release a
  third, bit 21 of `STALL_COUNT`, whose bench run is an extra bench that the
  release does not count. No port shows the first two, which `make proofs`
  proves (run record *m01: surviving mutants of the sign-off draw*, section
  3.4). In run r11b the mutant check caught 96.7% of all mutants against a bar
  of 85%, and 90.0% of the control mutants by the design's own bench alone
  against a bar of 70%, which is the figure that binds at a release. With the
  extra bench the control figure reads 95.0%.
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
- Global routing of A ends with an overflow count of 79, which detailed
  routing clears (0 DRC markers, sign-off `drc` and `routing` pass).

## Release 1.0

Release 1.0 is the state of main that records run r11b. Its layouts are those
of runs r11 and r11b, and `signoff run --release` was run once on each
stepping, on the databases of run r11:

| Configuration | Verdict |
|---|---|
| `signoff/jtb.toml` (A) | SIGNOFF PASS jtb: 29 passed |
| `signoff/jtb_b.toml` (B) | SIGNOFF PASS jtb_b: 30 passed |

The hand-off views of each stepping are built and never committed:

| Views | Target | Folder |
|---|---|---|
| A: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, func and shift SDC | `make views` | `build/jtb/views` |
| B: the same, from the ECO database | `make views-b` | `build/eco/views` |
| Read-back of a set at a top | `make check-views VIEWS_DIR=... VIEW_NAME=...` | |

`make signoff` builds and reads back both sets. The open items of the release
are the weaknesses listed under Status, and section 11 of the *Honesty-JTB
Integration Notes* gives them for chip integration.

## B changes by region

The ECO of stepping B changed the instances below, counted by
`eco/count_changes.py` on the A database of the release run r11b (`make eco`).
Every change is a transition repair for the 100 ps limit, because the A
database already met hold with 10 ps of uncertainty. Most are buffers in the
pin channels between the SRAM macros, each before an SRAM input. The share
and the limit are given against the base of the sign-off goal, the placed
cells of B (`placed_cells` of the B sign-off report, taps and macros left out).

| Region | Added | Resized | Moved | Changed |
|---|---|---|---|---|
| West strip | 1 | 1 | 0 | 2 |
| Southwest corner | 0 | 0 | 0 | 0 |
| West half, middle band | 10 | 0 | 0 | 10 |
| West half, north and south | 1 | 0 | 0 | 1 |
| West half, stack bank channels | 499 | 0 | 0 | 499 |
| Middle, router gap | 23 | 2 | 1 | 25 |
| East half, middle band | 33 | 2 | 1 | 35 |
| East half, north and south | 2 | 0 | 0 | 2 |
| East half, tape bank channels | 632 | 0 | 0 | 632 |
| East end, north and south | 0 | 0 | 0 | 0 |
| East end, patch-queue channels | 132 | 0 | 0 | 132 |
| East strip | 0 | 0 | 0 | 0 |
| Total | 1,333 | 5 | 2 | 1,338 |
| Share of 99,369 placed cells of B | | | | 1.35% |
| Limit, 3% | | | | 2,981 |

In run r11b the sign-off goal `instance_change_pct` read 1.35%, which is
100 x (1,333 + 5 + 2) / 99,369. The goal counts the two inverters that were
resized and moved twice.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan and
early constraint checks, the equivalence proof of that netlist against the RTL,
and the two formal proofs. Other targets:

| Target | What it does |
|---|---|
| `make finish` | RTL to GDS of stepping A (`build/jtb/6_final.*`) |
| `make views` | hand-off views of A: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make eco eco-gds eco-equiv` | stepping B by ECO on the A database, its GDS, and its proof against A |
| `make views-b` | the same views of stepping B from the ECO database |
| `make check-views` | reads a set of views back at a top (`VIEWS_DIR`, `VIEW_NAME`) |
| `make signoff` | rebuilds both steppings from a clean checkout with their views, and runs the sign-off command and the project's own checks on each; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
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
