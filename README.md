# Honesty-JTB

Honesty-JTB is the JSON tape builder of a data-center parse accelerator. It takes
eight structural indexes a cycle on a 288-bit AXI4-Stream, gives each its nesting
depth, checks the grammar, matches brackets on a 1,024-level stack, and writes a
back-patched 64-bit tape that leaves on a 512-bit AXI4-Stream to DMA. Patches for
tape entries that have already left go out as 128-bit records, and strings and
numbers are announced on two descriptor links. It is one flat block, `jtb`, in
ASAP7 at 850 MHz, with 18 SRAM macros, delivered as stepping A, as stepping B by
ECO on the A database, and as stepping C by a metal-only functional change on
the B database that wires spare cells of the base layers. A fast grade at
950 MHz is a second layout of the function of A.

![Floorplan of the final A layout of release run r37: macros by function, standard cells by unit, spare clusters, clock entry at the southwest corner](doc/layout.png)

The picture is drawn by `make picture` from the final A layout of release run
r37, built from the RTL of release 1.5 in work.

![Final layout of the fast grade of release run r37: the outline and macros of A, standard cells by unit, spare clusters](doc/layout_fast.png)

The fast grade's picture is drawn by `make picture-fast` from the final
layout of the grade of release run r37, which fills 54.4% of its core against the 54% cap.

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

Release 1.4 stands signed off as run r27 gave it: a clean `make signoff` of
commit ede3379 ended SIGNOFF PASS on A, B, C and the fast grade, and `signoff
run --release` passed on all four (run record *r27: release run of release
1.4*). The table of targets above is that release's. Release 1.5 is in work
and not signed off.

The RTL of release 1.5 mends four defects of release 1.4 (run record *d01: four
RTL defects of release 1.4 and their mends*): a document's last full row that
left without `m_tape_tlast`, a configuration copy older than the latest `CTRL`
loaded after a core reset, a completion held in its bank buffer while its row
was the oldest of the window, and input stalls from the record path under
bursts of closes. Its record buffer counts places by record, behind a landing
row of one beat (run record *d02: record buffer counted by record*), and each
completion buffer has a second insert port, so that nests whose starts lie two
slots apart make no records (run record *d03: second insert port on the
completion buffers*). The bench runs `last_row`, `core_reset`, `bursts` and
`record_rows` check these and fail on the old RTL. The last of the four
defects is mended only in part: records for tape rows still in the window pass
the single port of the patch queue at one every two cycles, and the bench
runs `record_spread` and `record_refill` fail on that. The sign-off command
takes twelve bench runs, so `record_rows`, `record_rate`, `record_spread` and
`record_refill` stand in the extra bench of A, B and the grade, where they
feed the coverage and mutant checks, and `make ci` judges `record_rows` in
Verilator.

The last layouts of this RTL are those of release run r37, `make signoff
THREADS=4 CPUS=0-11 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` from a clean
checkout of commit a751eb8 with an empty build folder (run record *r37: clock
tree and grade closure, release run of the mends*). Its tree stage takes the
builder's root buffer at the clock port out, sizes the cells on the paths of
late sinks in A as in the grade, and moves late clock gates one level up the
tree. The grade repairs its placement again after legalization and repairs
setup without sizing in its tree and route stages. The kernel stopped B's
first sign-off run and C's for lack of memory, with two sign-off runs beside
each other, so the recipe's shell was stopped at 09:05 with A's stepping
running on, and B, C and the grade were run again by hand with the recipe's
command lines, one or two at a time; the record gives each step. The results
miss the targets below, which `signoff/pending` lists:

| Target | Limit | Run r37 |
|---|---|---|
| Sustained throughput inside the window (bench parts of 16 drained closes over three beats and over ten beats, six random walks to nesting 16, 40 and 80 nests of 15 arrays) | 8.0 indexes a cycle, no stall | met: 0 stalled cycles |
| The same with nests that close together, their starts four or eight slots apart (run `record_spread`) | no stall | missed: 518 and 448 stalled cycles, 6.58 and 6.96 indexes a cycle, from the single port of the patch queue (*Honesty-JTB Design Review*, DR-26) |
| The same at `DRAIN_LEVEL` 1 (run `record_rate`) | no stall | missed: 862 stalled cycles, every close making a record; the interface specification keeps the rate from a level of 16 up, and the run has no stall from 2 up |
| Refill bound (bench part of 128 nested arrays with one number each, every ready high) | at most 1 stalled cycle a refill | met: 10 for 14 refills |
| The same with three numbers in each array (run `record_refill`), and in the bursts run's two deeper parts seen with `+keep_going` | at most 1 stalled cycle a refill | missed: 21 for 14 refills at `DRAIN_LEVEL` 64 and 120; 49 and 40 for 14 |
| Patch latency of an uncontended bank write | 7 cycles, at most 10 | met: 7 |
| Standard-cell area, A / B / fast grade | 12,760 / 12,760 / 13,400 um2 | missed: A 14,266 um2, B 14,371 um2, grade 14,862 um2 |
| Utilization of the grade's core, own | at most 54% | missed: 54.4% |

The throughput parts check the absence of stalls (NO_STALL) rather than the
bench's lane count (FULL_RATE), because a document of arrays and numbers alone
has an odd token count and ends on a partial beat. The layouts of r37 give the
figures below, from the sign-off runs and, where marked "own", from the
project's own checks.

| Target | Limit | A | B | C | Fast grade |
|---|---|---|---|---|---|
| Setup slack at SS, sign-off | >= 0 | +17.8 ps | +25.5 ps | +25.5 ps | +13.0 ps |
| Hold slack at FF, sign-off | >= 0, with 5 ps (A) or 10 ps (B, C, grade) | +7.05 ps | +3.59 ps | +3.59 ps | +6.61 ps |
| Clock insertion and skew at SS, own | <= 350 and 80 ps | 342.3 and 63.7 ps | 341.6 and 63.1 ps | 341.6 and 63.1 ps | 326.5 and 50.7 ps |
| Static IR drop, worst rail | < 3% | 1.29% (9.06 mV) | 1.32% (9.22 mV) | 1.32% (9.22 mV) | 1.12% (7.84 mV) |
| Power over the workload (estimate) | 128.5 mW (A, B, C), 145 mW (grade) | 128.1 mW | 128.2 mW | 128.2 mW | 143.3 mW |
| Utilization, own | at most 54% | 52.9% | 53.1% | 53.1% | 54.4%, missed |
| SLVT share and hold buffers, own | <= 32%, < 10% of cell area | 0.9%, 3.48% | 0.9%, 3.46% | 0.9%, 3.46% | 18.3%, 3.99% |
| B instance changes | <= 3% of placed cells | | 1.18% of 123,751 (1,466) | | |
| C against B | no cell changed, base layers and V4 up frozen | | | 20 spares and 44 nets on V1 to M4, no cell changed; frozen check passed | |
| Standard-cell area | 12,760 um2 (grade 13,400) | 14,266.3 um2 | 14,370.6 um2 | 14,370.6 um2 | 14,861.7 um2 |
| Cells as placed | | 122,333 | 123,751 | 123,751 | 125,007 |

The verdicts of the sign-off runs of r37:

    A     SIGNOFF OPEN jtb (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals
    B     SIGNOFF FAIL jtb_b (not signed off): 23 passed; failed: rtl; open: bench, coverage, mutants, gatesim, goals
    C     SIGNOFF OPEN jtb_c (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, rtl, goals
    fast  SIGNOFF FAIL jtb_fast (not signed off): 22 passed; failed: rtl; open: bench, coverage, mutants, gatesim, goals

On A every check that judges the layout passed, the RTL check among them
(setup +17.8 ps at SS, hold +7.1 ps at FF, 128.1 mW, IR drop 1.29%), and so
did the constraint checks. Its layout meets setup by 18.0 ps and hold by 7.0
ps in the flow at 14,266 um2 and 122,333 placed cells, and its own checks
passed: clock insertion 342.3 ps with 63.7 ps of skew, scan shift, reset
state, spares and the read-back of its views. The bench and gate-level checks
are open on the bursts run's two deepest parts, the coverage and mutant checks
also on the extra bench runs, and the goals check on the cell area.

B's ECO changed 1,466 of 123,751 placed cells (1.18%), and `make eco-equiv`
proved it equivalent to A register by register. Its first sign-off run was
stopped by the kernel for memory; the second passed every check that judges
the layout and the constraints (setup +25.5 ps, hold +3.59 ps with B's 10 ps
of uncertainty, 128.2 mW) and failed the RTL check on register pairing: it
leaves 47 RTL registers (bit 60 of the record buffer's landing words among
them) and 10 final-netlist registers (the grammar checker's error flags)
without a partner and reads 96 next states as different. The same check
passed A's final netlist in this run and failed it, with the same registers
unpaired, in a trial run of the same day. `make eco-equiv` and `make
equiv-final`, which proves A's final netlist equivalent to the RTL with
registers free, stand in; the row `jtb_b:rtl` of `signoff/pending`, written
after the run, gives the reason, starting with "tool:". B's own checks
passed.

C was built on this B as its flow gives: 20 spares and 44 changed nets on V1 to
M4, no cell changed, and both equivalence proofs passed. Its first sign-off
run was stopped by the kernel for memory; the second passed the frozen check
and every check that judges the layout and the constraints (setup +25.5 ps,
hold +3.59 ps with B's 10 ps, 128.2 mW), and its RTL check fails as B's does,
under the row `jtb_c:rtl`. Its own checks passed.

The fast grade fails the RTL check as B does, and `make equiv-final` proves
its final netlist equivalent to the RTL with registers free (row
`jtb_fast:rtl`, written after the run). Every other check that judges the
layout and the constraints passed (setup +13.0 ps, hold +6.61 ps with 10 ps,
143.3 mW against 145 mW). Its own checks passed but for the utilization of
its core, 54.4% against the 54% cap: its tree inserts 326.5 ps with 50.7 ps
of skew.

`signoff run --release` was not run, since no configuration passes. The known
weaknesses are listed in the *Honesty-JTB Release Notes*, section 7. Section
13 of the *Honesty-JTB Integration Notes* gives the open items for chip
integration.

## Releases

The table gives each release with the commit that `git checkout` and `make
signoff` rebuild it from, its release run, and the verdicts of the sign-off
command with the checks passed on each configuration, first in the whole run
and then under the release bars (`signoff run --release`).

| Release | Commit | Run | Sign-off run | Release bars |
|---|---|---|---|---|
| 1.4 | ede3379 | r27 | PASS: A 28, B 29, C 29, fast grade 28 | PASS: A 29, B 30, C 30, fast grade 29 |
| 1.3 | 30a5b86 | r25 | PASS: A 28, B 29, C 29 | PASS: A 29, B 30, C 30 |
| 1.2 | 88fd304 | r18 | PASS: A 28, B 29 | PASS: A 29, B 30 |
| 1.1 | 4d2aaa4 | r14 | OPEN: A 27, B 28, cell area goal open | FAIL: A 28, B 29, cell area goal failed |
| 1.0 | 2444a30 | r11b, release bars on r11 | PASS: A 28, B 29 | PASS: A 29, B 30 |

## Building and testing

Every result of the tables above is rebuilt from a clean checkout by

    make signoff

which builds A, B, C and the fast grade with their views, and runs the
sign-off command and the project's own checks on each
(`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`). The test command, which
`.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (design, bench,
coverage, mutants), the bench run `record_rows` in Verilator (`make
ci-extra-bench`), because the sign-off bench check judges the twelve runs of
the main bench alone, the check of the grade's design description (`make
check-grade-design`), the reader of the router's marker reports on good and
damaged copies, the cell access table on good and damaged marker reports
(`make check-cell-access`), the spare cell check on generated layouts (`make
test-spares`), the flow of A through global placement with the floorplan
check and the sign-off command's early run, the early runs of B and C on that
placement and of the fast grade on its own global placement (`make
ci-early`), the equivalence proof of the placed netlist against the RTL, the
formal proofs, and the tests of the B hold budget and target and of the C
change table (`make test-eco`).

`make ci-lock` compares the four configurations with the specification's lock
and takes the sign-off command's exit status alone. Where no lock stands
beside the checkout the command compares nothing and fails, so the step is not
part of `make ci`, whose checkout has no lock; every whole sign-off run makes
the same lock check itself. Other targets:

| Target | What it does |
|---|---|
| `make finish` | RTL to GDS of stepping A (`build/jtb/6_final.*`), through the stages synth, floorplan, global, spares (spare cell clusters), place, cts, route, recover (area recovery after routing), hold (hold at FF alone) and finish |
| `make views` | hand-off views of A: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make eco eco-gds eco-equiv` | stepping B by ECO on the A database, its GDS, and its proof against A |
| `make views-b` | the same views of stepping B from the ECO database |
| `make c-sources c-cases c-synth` | stepping C's RTL, model and bench patched from `eco/c/` under `build/c`, its expected values from the patched model, and the reference netlist of the patched RTL |
| `make c-faults` | the C bench on the patched RTL and on a copy with each fault of `eco/c/faults/` planted (`build/c/faults/`); fails unless the unfaulted RTL passes every run and each fault fails one; `make c-faults-four-state` repeats it four-state, and `make c-sources C_FAULT=...` plants one fault in `build/c` for the sign-off fault entries |
| `make eco-c eco-c-gds eco-c-equiv` | stepping C by a metal-only ECO on the B database, its change table (`build/eco_c/reports/c_changes.rst`), its GDS and its proof against the reference netlist |
| `make views-c` / `make checks-c` | the views of stepping C, and the own checks of C with B's limits |
| `make eco-hold-gap` | pairs the hold of every B endpoint in the ECO's FF session with the sign-off slack check, for the ECO's hold target |
| `make fast` / `make views-fast` | the fast grade at 950 MHz under `build/jtb_fast`, at three threads (`FAST_THREADS`), and its views; its sign-off runs the bench at the grade's clocks from `design_fast.json`; `FAST_GATE_LEVER=1` builds the hold multiplexer trial of runs f08 and f10 |
| `make fast-spread` / `make fast-spread-table` | one perturbed layout of the grade under `build/spread_NAME` (`SPREAD=NAME`, the perturbations of `flow/fast/spread.tcl`, `base` for none), and the table of the flow's figures of the grade and its spread runs (`runs/tables/fast_spread.txt`) |
| `make picture-fast` | redraws `doc/layout_fast.png` from the grade's final layout (`FAST_BUILD`) |
| `make signoff-fast` / `make checks-fast` / `make stepping-fast` | the sign-off command on the fast grade, its own checks with its limits and the read-back of its views, and both |
| `make fast-endpoints` | the failing setup endpoints of a grade stage by class (`CLASS_STAGE`) |
| `make check-views` | reads a set of views back at a top (`VIEWS_DIR`, `VIEW_NAME`) |
| `make signoff` | rebuilds the three steppings and the fast grade from a clean checkout with their views, and runs the sign-off command and the project's own checks on each; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `build/status/` holds each part's log and exit status |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
| `make check-spares` | the spare cells of a final layout (`CHECK_BUILD`) by region, with their area, ties and reach, against the plan and against the spares stage of A; `SPARES_FLAGS=--allow-used` for stepping C |
| `make test-spares` | the spare cell check on a generated layout and on copies damaged one way each, every one of which must fail |
| `make check-cell-access` | the cell access table of `scripts/cell_access.py` on copies of first-pass marker reports, which must stop on a later pass's report and on counts that differ from the stage's figure |
| `make depth-path` / `make clock-leaves` | the spread of the depth unit and its worst `decode_reach` path at global placement and placement, and the leaf buffers of the tree that hang behind another buffer |
| `make check-markers` | the reader of the router's marker reports on copies of real congestion and DRC reports, which must stop on each damaged copy |
| `make equiv` / `make equiv-freeze` | the placed netlist against the RTL, and against the RTL of the freeze commit |
| `make equiv-final` | the final netlist of a build (`BUILD`, for example `build/jtb_fast`) against the RTL, taken as built |
| `make sim` / `make sim-verilator` | the testbench runs in the four-state simulator or in Verilator |
| `make proofs` | SymbiYosys proofs of the drain's issue rule, of the configuration copy after a core reset and of mutant 27 by miter, each also run on a broken copy that must fail, and the proof of mutant 27 without each of its clock and reset assumptions (needs sby) |
| `make test-hold-scan` / `make test-hold-endpoints` | the ECO's FF corner session on a B or C database (`HOLD_SCAN_BUILD`), and the hold correlation session at FF on a final layout (`CHECK_BUILD`, or `test-hold-endpoints-fast` for the grade), each of which must time its modes; the planted faults of the sign-off configurations make a mode time nothing and see them stop |
| `make test-eco-stop` | the B ECO on the A database with its final view held to 8 ps (`ECO_STOP_TARGET`), which must stop on its hold target and keep no B database |
| `make early` / `make early-fast` / `make ci-early` | the sign-off command's early run of A, of the fast grade and of B, C and the grade, each on a global placement |
| `make ci-lock` | the lock check of the four configurations, by the sign-off command's exit status |
| `make check-grade-design` | holds the grade's `design_fast.json` equal to `design.json` but for its clocks and constraints, and fails on three damaged copies |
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
find it there. Release run r37 ran version 1.6d of the sign-off command.

## Documents

The documents of the block are listed below with the folder that holds them.

| Document | Folder | Contents |
|---|---|---|
| *Honesty-JTB Specification and Plan* | `doc/` | the specification: units, pipeline, memories, clocks, floorplan, clock tree, grid, budgets, sizes and the ECO plan |
| *Honesty-JTB Interface Specification* | `doc/` | ports, formats, registers, order rules and reset behaviour |
| *Honesty-JTB Integration Notes* | `doc/` | notes for chip integration and the hand-off views |
| *Honesty-JTB Release Notes* | `doc/` | each release with its sign-off, changes and layouts, and the known weaknesses |
| *Honesty-JTB Design Review* | `doc/` | review findings and the tests that cover them |
| *Tape Window Protocol Models* | `doc/` | the Murphi models of the tape window and stack pipeline |
| *Tools of the jtb flow* | `tools/` | tool versions and the tool of each step |
| Run records | `runs/` | the run table and a record of each run that decided something, titled by run |
