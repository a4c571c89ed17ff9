# Honesty-JTB

Honesty-JTB is the JSON tape builder of a data-center parse accelerator. It takes
eight structural indexes a cycle on a 288-bit AXI4-Stream, gives each its nesting
depth, checks the grammar, matches brackets on a 1,024-level stack, and writes a
back-patched 64-bit tape that leaves on a 512-bit AXI4-Stream to DMA. Patches for
tape entries that have already left go out as 128-bit records, and strings and
numbers are announced on two descriptor links. It is one flat block, `jtb`, in
ASAP7 at 850 MHz, with 18 SRAM macros.

![Floorplan of the routed A database, standard cells by unit](doc/layout.png)

## Targets and results

The table gives each target of the specification against the measured result
of the final A layout (run r08b, flow commit 03c1889, sign-off run of
`signoff/jtb.toml` on `build/jtb`) and of stepping B (ECO run b02 on it).
Figures marked "own" come from the project's own checks (`make check-targets
check-scan check-xprop`), the others from the sign-off command.

| Target | Limit | A | B |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C | met | met |
| Setup slack, SS, 35 ps uncertainty, 5% OCV | >= 0 | +68.8 ps | met (sign-off slack PASS; +66.7 ps in the ECO's timing) |
| Hold slack, SS and FF | >= 0 at 5 ps (A), 10 ps (B) | +11.0 ps | met at 10 ps (sign-off slack PASS; +8.0 ps in the ECO's timing) |
| Max transition | 140 ps (A), 100 ps (B) | met, 0 pins over | met, 0 pins over |
| Index input delay / tape, patch output / descriptors / register port | 470 / 650 / 530 / 5,000 ps | met (sdc, slack) | met |
| Clock insertion at SS, own | <= 350 ps | 333.6 ps | 333.6 ps (tree frozen) |
| Clock skew at SS, own | <= 80 ps | 38.7 ps | 38.7 ps |
| SLVT share, own | <= 32% of cells | 1.0% | 1.0% |
| Hold buffers, own | < 10% of cell area | 2.93% | 2.93% |
| Static IR drop, each rail fed at its M7 block pins | < 3% per rail | 0.93% (6.5 mV) | met (sign-off ir PASS) |
| Utilization, own | 52% | 52.4% | 52.6% |
| Routing layers, pin sides, own | M1 to M7, by interface | met | met |
| Sustained throughput (bench workload) | >= 8.0 indexes a cycle | 8.0 | same RTL |
| Patch latency (bench workload) | <= 10 cycles | 7 | same RTL |
| B instance changes | <= 3% | | 1.35% (1,417 of 104,690) |
| B equivalence to A | proved | | EQUIVALENT |
| Cells as placed | first estimate 50,000, planned size corrected to the measured 98,423 | 98,423 | 99,833 |
| Macros | 18 | 18 | 18 |

The die is 278.694 by 149.040 um (core 274.37 by 144.72 um), with 6,541 um2 of
macros and 14,066 um2 of standard cells in A. Power at the workload is 130 mW, an
estimate, because the SRAM views are typical only.

## Status

The design is not signed off. The whole sign-off run of the final A layout
(`signoff run signoff/jtb.toml -D build=build/jtb --record`, flow commit
03c1889) ended SIGNOFF FAIL with 27 checks passed and one failed: `rtl`, whose
RTL reader was killed for memory at 35 to 38 GB before it reached a verdict.
That item stands in `signoff/pending` with a `tool:` reason, and two proofs
stand in for it: the sign-off `equiv` check of the final netlist against the
synthesized one, and the project's own proof of the placed netlist against the
RTL (`make equiv`, EQUIVALENT). Every other check passed in that run,
including setup and hold in both modes at SS, TT and FF, transition, clocks,
port budgets, gate-level runs of the bench, power, IR drop, DRC and LVS.

Stepping B was judged by a sign-off run of `signoff/jtb_b.toml` with every
check but `rtl`, with `--record`, started after the A run. Before landing it had
passed lock, size, structure, design, grid, frozen (clock tree, pins, outline,
ports and logic of A kept), lvs, placement, equiv, crossings, coverage, bench,
electrical at 100 ps, parasitics, slack at 10 ps hold uncertainty, corners,
macros, power, routing, ir, gatesim, exceptions, constrained, clocks and sdc.
Its drc and mutants checks and the 3% goal had not finished when the session
landed, so B has no verdict and no row in `runs/signoff.csv`; the ECO's own
change count (1.35%) stands for the goal until then. The own checks pass on both steppings.

The RTL is frozen at commit f411a91, with the outline at a die of 278.694 by
149.040 um. From there on an RTL change needs a reason from a report, a review
or a failing test.

Known misses and weaknesses:

- The placed cell count is about 98,400 against the first estimate of 50,000,
  with `STACK_WINDOW` already at 16, the smallest that the design admits
  (`runs/r00_stack_window.rst`). The planned size is corrected to the measured
  count, which stays under the limit of 100,000.
- The clock insertion margin is 16 ps, about one run-to-run spread of the
  tree stage.
- Short documents run below 8 indexes a cycle, because each costs one partial
  beat and a last transfer on both descriptor links; the requirement covers
  sustained traffic inside a document (`doc/design_review.rst`, DR-4).
- Six mutants of the sign-off draw survive, within its bars; each is one that
  the specification cannot tell from the design or a long counter that no
  short run reaches (`runs/m01_mutants.rst`).
- The protocol model of the messages fails as the specification first stood
  (a deadlock that the forced drain now removes in the RTL); `make model`
  keeps that run as a listed failure (`doc/protocol.rst`).
- SRAM power and timing rest on typical-only views, so power and IR drop are
  estimates.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan and
early constraint checks, and the equivalence proof of that netlist against the
RTL. Other targets:

| Target | What it does |
|---|---|
| `make finish` | RTL to GDS of stepping A (`build/jtb/6_final.*`) |
| `make views` | hand-off views of A: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make views-b` | the same views of stepping B from the ECO database |
| `make check-views` | reads a set of views back at a top (`VIEWS_DIR`, `VIEW_NAME`) |
| `make eco` | stepping B by ECO on the A database |
| `make signoff` | rebuilds every level from a clean checkout, both steppings, and runs the sign-off command and the project's own checks |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
| `make sim` / `make sim-verilator` | the testbench runs in the four-state simulator or in Verilator |
| `make picture` | redraws `doc/layout.png` from the final A layout |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make proofs` | SymbiYosys proofs of two mutants that no port can show, each also run on a broken copy that must fail (outside CI; needs sby) |

The build tree is `build/`. The tools that synthesize, place and route,
simulate and prove equivalence, their versions and which tool runs each step
are given in `tools/README.rst`; every command line that names them lives under
`tools/`.

## Required tools

The installed `signoff` command is the project's sign-off, and only its verdict
SIGNOFF PASS means signed off. The flow also needs the synthesis, place-and-route,
simulation and equivalence tools of `tools/README.rst`, OpenROAD and OpenSTA
for the read-back of the views, KLayout for the GDS merge and its Python module
(`$PYTHON_EXE`) for the picture, Verilator, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, floorplan, clock tree, grid, budgets, sizes and the ECO plan |
| `doc/interface.rst` | ports, formats, registers, order rules and reset behaviour |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/protocol.rst` | the Murphi models of the tape window and stack pipeline |
| `runs/` | the run table and a record of each run that decided something |
