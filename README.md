# Honesty-JTB

Honesty-JTB is the JSON tape builder of a data-center parse accelerator. It takes
eight structural indexes a cycle on a 288-bit AXI4-Stream, gives each its nesting
depth, checks the grammar, matches brackets on a 1,024-level stack, and writes a
back-patched 64-bit tape that leaves on a 512-bit AXI4-Stream to DMA. Patches for
tape entries that have already left go out as 128-bit records, and strings and
numbers are announced on two descriptor links. It is one flat block, `jtb`, in
ASAP7 at 850 MHz, with 18 SRAM macros.

![Layout of the routed A database](doc/layout.png)

## Targets and results

The table gives each target of the specification against the measured result
of the final A layout (run r08b, flow commit 03c1889, sign-off run of
`signoff/jtb.toml` on `build/jtb`) and of stepping B (ECO run b02 on it).
Figures marked "own" come from the project's own checks (`make check-targets
check-scan check-xprop`), the others from the sign-off command.

| Target | Limit | A | B |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C | met | met |
| Setup slack, SS, 35 ps uncertainty, 5% OCV | >= 0 | +68.8 ps | SETUP_B |
| Hold slack, SS and FF | >= 0 at 5 ps (A), 10 ps (B) | +11.0 ps | HOLD_B |
| Max transition | 140 ps (A), 100 ps (B) | met, 0 pins over | met, 0 pins over |
| Index input delay / tape, patch output / descriptors / register port | 470 / 650 / 530 / 5,000 ps | met (sdc, slack) | met |
| Clock insertion at SS, own | <= 350 ps | 333.6 ps | 333.6 ps (tree frozen) |
| Clock skew at SS, own | <= 80 ps | 38.7 ps | 38.7 ps |
| SLVT share, own | <= 32% of cells | 1.0% | 1.0% |
| Hold buffers, own | < 10% of cell area | 2.93% | 2.93% |
| Static IR drop | < 3% per rail | IR_A | IR_B |
| Utilization, own | 52% | 52.4% | 52.6% |
| Routing layers, pin sides, own | M1 to M7, by interface | met | met |
| Sustained throughput (bench workload) | >= 8.0 indexes a cycle | 8.0 | same RTL |
| Patch latency (bench workload) | <= 10 cycles | 7 | same RTL |
| B instance changes | <= 3% | | 1.35% (1,417 of 104,690) |
| B equivalence to A | proved | | EQUIVALENT |
| Cells as placed | about 50,000 (estimate) | 98,423 | 99,833 |
| Macros | 18 | 18 | 18 |

The die is 278.694 by 149.040 um (core 274.37 by 144.72 um), with 6,541 um2 of
macros and 14,066 um2 of standard cells in A. Power at the workload is 130 mW, an
estimate, because the SRAM views are typical only.

## Status

STATUS_TEXT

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
| `make views` | hand-off views of A: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco` | stepping B by ECO on the A database |
| `make signoff` | rebuilds every level from a clean checkout, both steppings, and runs the sign-off command and the project's own checks |
| `make check-targets check-scan check-xprop` | the project's own checks of the targets that the sign-off command does not measure |
| `make sim` / `make sim-verilator` | the testbench runs in the four-state simulator or in Verilator |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

The build tree is `build/`. The tools that synthesize, place and route,
simulate and prove equivalence, their versions and which tool runs each step
are given in `tools/README.rst`; every command line that names them lives under
`tools/`.

## Required tools

The installed `signoff` command is the project's sign-off, and only its verdict
SIGNOFF PASS means signed off. The flow also needs the synthesis, place-and-route,
simulation and equivalence tools of `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, floorplan, clock tree, grid, budgets, sizes and the ECO plan |
| `doc/interface.rst` | ports, formats, registers, order rules and reset behaviour |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/protocol.rst` | the Murphi models of the tape window and stack pipeline |
| `runs/` | the run table and a record of each run that decided something |
