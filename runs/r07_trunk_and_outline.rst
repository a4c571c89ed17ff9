=====================================
r07: clock trunk and outline
=====================================

1. Runs
=======

Both runs were taken from synthesis to the final layout with ``make`` on the
frozen RTL. Rows r07a and r07b of ``runs.csv`` hold their figures. Run r07a was
built in a scratch folder from the tree of 55faf9a with the outline change of
7e8eb6a applied. Run r07b is the same flow built from its commit into the
default build folder.

2. Outline
==========

The core is sized from the area of the scan netlist times a growth factor. Run
r06c used 1.10 and ended at 54.3% on the final layout, as the target check
counts it (cells, taps and macros over the core). The factor is now 1.16, which
grows the core from 269.57 x 142.56 um to 274.37 x 144.72 um. The die is
278.69 x 149.04 um. The regions, macro rows and pin sides are unchanged, and
every other dimension of the floorplan follows from the core as before.

3. Clock trunk
==============

The trunk had three buffers, from the southwest clock pin up the west strip to
the middle band and then east to the die centre. The tree builder put a root
buffer of its own between the pin and the first trunk buffer, so the clock met
four buffers before the tree. In that routed build the trunk alone took
151 ps of the 382 ps to the latest pin. The middle trunk buffer is now
removed. The builder then buffers the long leg from the pin to the centre
itself, and no second buffer stands at the pin.

The effect of the trunk and of the larger core cannot be told apart, because
both changed in r07a. The table compares the target check on the routed and
extracted layouts (SS, late arrival with derates).

==============================  ================  ================
Figure                          before            r07a
==============================  ================  ================
latest clock pin (ps)           382.1             344.7
earliest clock pin (ps)         341.5             307.9
mean arrival (ps)               358.0             323.8
skew (ps)                       40.6              36.8
final utilization (%)           54.3              52.4
placed utilization (%)          52.1              50.4
router violations               3 (r06c)          0
==============================  ================  ================

The "before" column of the clock and utilization rows was read from another
routed build of the r06 flow (97,992 cells), not from r06c, whose layout was
not kept for the check.

.. code-block:: text

   clock clk sinks 16325 min 307.9 mean 323.8 max 344.7 skew 36.8
   late  clk 344.7 u_tape.g_bank[5].u_bank.u_macro/rclk

The latest pins are still SRAM clock pins. Run r07b, built from the same flow
with the same placement (both reach 3_place at 90,947 cells and +55.9 ps), came
out of the tree stage differently and misses the limit:

.. code-block:: text

   clock clk sinks 16325 min 325.3 mean 340.3 max 361.5 skew 36.3
   late  clk 361.5 u_bracket.g_bank[5].u_bank.u_ram/clk

The tree stage therefore varies by some 17 ps from run to run, and the 5 ps
that r07a kept in hand is not a margin. The insertion target is not met in
the default build.

4. Router violations
====================

The 3 violations of r06c lay at one pin, ``rdata_out[26]`` of tape bank 3, on
M4 at (221.45, 5.91). The router dropped a via at the pin, which stands on the
west edge of the macro next to its M4 VSS bar, and the metal around that via
came too close to the bar. The router's own summary put all three at
(221.45, 5.91) to (221.50, 6.02), as pins or wires hemmed in by obstructions or
supply wires.

Run r07a routed with no violation. No setting was changed for it, so the fault
may come back on another placement.

5. Electrical
=============

The flow's final electrical report of r07a is empty (SS, extracted, scan
enable free). The SRAM clock buffers stand beside their leaf buffers as in
r06c, which sign-off has not yet judged.

6. Not checked
==============

The effect of the trunk was not measured apart from the outline, and the cause
of the spread between r07a and r07b was not traced. Sign-off has not been run
on r07a or r07b. Power, drop, gate-level simulation,
structure, crossings and the rtl check were not run.
