===========================================
r11: closure run of both steppings
===========================================

1. Runs
=======

Run r11 is ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 56842e1 with an empty build folder. It built stepping A
from the RTL to GDS and its views, ran the sign-off command on A, the ECO of
stepping B with its GDS, equivalence proof and views, the sign-off command on
B, and the project's own checks and the views read-back on each. Both
sign-off runs ended SIGNOFF PASS. The run as a whole failed in the own scan
shift and reset-state simulations, which stopped on a cell model that was not
given (section 4).

Run r11b is the same command in a fresh clone of commit 917692a, which gives
those simulations the missing models and changes nothing that the layout
reads. It started at 09:43 and ended at 11:16 with exit status 0. Both
sign-off runs again ended SIGNOFF PASS (A 28 checks passed, B 29), with the
same figures as run r11 to the last digit of ``runs/signoff.csv`` and the
same B change table, and every own check passed on both steppings: the target
check (16 of 16), the scan shift through all 16 chains, the reset-state
simulation and the views read-back.

The release runs of the sign-off command (``signoff run --release``) were made
once on each stepping, on the databases of run r11 (section 6).

2. Verdicts
===========

The verdict lines of the two sign-off runs of r11 are given below, with the
time each check had taken when it ended. The A run used four jobs
(``SIGNOFF_JOBS``).

.. code-block:: text

   signoff 1.6d: jtb (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  crossings    6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  bench        11 of 11 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 1035 s
   PASS  parasitics   3 of 3 items passed, 1040 s
   PASS  slack        36 of 36 items passed, 1041 s
   PASS  corners      11 of 11 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1249 s
   PASS  macros       15 of 15 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  gatesim      14 of 14 items passed, 1977 s
   PASS  routing      5 of 5 items passed, 2236 s
   PASS  constrained  19 of 19 items passed, 2408 s
   PASS  clocks       10 of 10 items passed, 2408 s
   PASS  exceptions   3 of 3 items passed, 2408 s
   PASS  sdc          23 of 23 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 2610 s
   PASS  mutants      2 of 2 items passed, 2754 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS jtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: jtb_b (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    6 of 6 items passed, 187 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  frozen       5 of 5 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  bench        11 of 11 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  rtl          6 of 6 items passed, 776 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  parasitics   3 of 3 items passed, 996 s
   PASS  slack        36 of 36 items passed, 997 s
   PASS  corners      11 of 11 items passed, 997 s
   PASS  macros       15 of 15 items passed, 1004 s
   PASS  power        4 of 4 items passed, 1073 s
   PASS  gatesim      14 of 14 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1484 s
   PASS  routing      5 of 5 items passed, 1547 s
   PASS  exceptions   3 of 3 items passed, 2055 s
   PASS  constrained  19 of 19 items passed, 2055 s
   PASS  clocks       10 of 10 items passed, 2055 s
   PASS  sdc          23 of 23 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 2308 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS jtb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check passed in both whole runs, on the RTL rewritten in run r09.

3. Figures
==========

The table gives the figures of both reports. Slack is the worst over the
functional and shift modes at SS, TT and FF, and the B run times hold with the
10 ps uncertainty of its constraints.

==============================  ==================  ==================
Figure                          A                   B
==============================  ==================  ==================
Setup slack (func, SS)          +20.3 ps            +21.2 ps
Hold slack, worst (func, FF)    +14.1 ps            +9.1 ps
Hold slack (func, SS)           +35.9 ps            +30.9 ps
Worst transition, SS            112.3 ps (at 140)   99.5 ps (at 100)
Clock latency, worst mode, SS   299.0 ps            299.1 ps
Clock skew                      32.0 ps             32.0 ps
Port register skew at SS        14.1 ps             14.1 ps
Placed cells                    98,036              99,369
Cell area                       14,071.2 um2        14,168.5 um2
Utilization                     52.4%               52.6%
Power at TT, workload           130.3 mW            130.3 mW
Static IR drop                  1.30% (9.1 mV)      1.30% (9.1 mV)
DRC violations                  0                   0
Die area                        41,536.6 um2        41,536.6 um2
Mutants caught, all             96.7% (29 of 30)    96.7% (29 of 30)
Control mutants, own bench      90.0% (18 of 20)    90.0% (18 of 20)
Control mutants, extra bench    95.0% (19 of 20)    95.0% (19 of 20)
Instance changes                                    1.35% (goal at most 3)
==============================  ==================  ==================

The control figure that binds at a release is the one of the design's own
bench alone, which the mutant check gives in its note (``control: 90.0% by the
design's own bench alone, which is what binds at a release``). The figure of
95.0% also counts mutant 91 (bit 21 of ``STALL_COUNT``), which only the extra
bench run ``stall_count`` catches.

Both mutant draws left survivors 27 (``cfg_load`` inverted in the copy of
``copy_drain_level``) and 106 (``t_read`` stuck at 1 in a buffer's issue
term). No bench run can see either, and the proofs ``regs_config`` and
``drain_issue`` of ``make proofs`` show that neither changes a port
(``runs/m01_mutants.rst``).

4. Own checks
=============

The own target check passed all 16 targets on both steppings. The lines of B
are given below. A reads the same except the stepping's own limits (5 ps and
140 ps), 52.4% final utilization, and 98,036 cells with 2.70% hold-buffer area.

.. code-block:: text

   utilization placed         pass   50.3 %                           52 +- 2 %
   utilization final          pass   52.6 %                           52 +- 2 %
   slvt share                 pass   1.1 % of 99369 cells             at most 32 %
   hold buffer area           pass   2.68 % (5955 cells)              under 10 %
   clock insertion clk        pass   325.1 ps (mean 305.9)            at most 350 ps
   clock skew clk             pass   35.3 ps                          at most 80 ps
   clock insertion reg_clk    pass   74.1 ps (mean 73.5)              at most 350 ps
   clock skew reg_clk         pass   1.7 ps                           at most 80 ps
   pins by side               pass   0 faults over 1260 pins          0 faults
   signal layers              pass   M1 to M7                         M1 to M7
   hold uncertainty clk       pass   10.0 ps (written_jtb_b_func.sdc) >= 10 ps
   max transition             pass   100.0 ps (written_jtb_b_func.sdc) <= 100 ps
   check_targets: PASS (0 of 16 targets missed or unread)

The scan shift simulation stopped in run r11 on both steppings before it ran,
because the simulator found no module for ``ICGx1_ASAP7_75t_R`` at line 466,341
of ``build/jtb/6_final.v``.

One clock gate of the final layout is the RVT cell, which a repair step picked,
and the simulations were given only the LVT and SLVT renamings of the kit's
RVT models. Commit 917692a adds the RVT models under their own names. On the
A netlist of run r11 the scan shift then passed on all 16 chains (16,402
flops, 0 wrong bits) and the reset-state simulation passed (no control output
unknown after reset). Run r11b repeats both steppings with the fix.

The views of both steppings were read back (``make check-views``) and passed.
A top with ideal clocks, which the read-back builds, reads hold through the FF
models at -42.5 ps (A) and -47.5 ps (B). That top has no clock tree while the
block's clock arrives about 190 ps after its pin at FF, so the figure only
shows that a top must balance its own tree to the insertion delays of the
integration notes. It is not a check of the block.

5. Constraint limits of B
=========================

For each key the sign-off command takes the first clock entry that matches.
The limits file of A is included first, so its entry of 5 ps binds in the
command's constraint check of B, and B's own entries of 10 ps bind nothing.
The timing checks apply the B constraints as the timer reads them, which the
effective constraints in the B run's timing folder show at SS:

.. code-block:: text

   set_clock_uncertainty -hold 0.010000 clk
   set_clock_uncertainty -hold 0.010000 reg_clk
   set_max_transition 0.100000 [current_design]

The electrical items of B read "at most 0.1" for every slew at every corner,
so the 100 ps bound was applied. The comment of ``signoff/jtb_b.toml`` now
says so, and ``make signoff`` holds the B constraints to 10 ps and 100 ps
with the own target check (section 4). That check failed as it should on a
scratch copy of the B functional constraints set back to 5 ps and 140 ps, on
the B database of run r11 (exit 2):

.. code-block:: text

   hold uncertainty clk       MISS   5.0 ps (written_jtb_b_func.sdc)     >= 10 ps
   hold uncertainty reg_clk   MISS   5.0 ps (written_jtb_b_func.sdc)     >= 10 ps
   max transition             MISS   140.0 ps (written_jtb_b_func.sdc)   <= 100 ps
   check_targets: FAIL (3 of 16 targets missed or unread)

6. Release runs
===============

Each release run was made once, at three jobs, on the databases of run r11.

.. code-block:: text

   signoff run signoff/jtb.toml --release -D build=build/jtb --out build/release/jtb
   SIGNOFF PASS jtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/jtb_b.toml --release -D a_build=build/jtb -D build=build/eco --out build/release/jtb_b
   SIGNOFF PASS jtb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the extra bench run ``stall_count`` does not count, so both
draws also listed survivor 91 (``STALL_COUNT`` bit 21). The control draw then
read 90% (18 of 20) against its bar of 70%, and the whole draw 96.7% against
85%, so the mutant bars still held. The B release run also compared its figures
with the rows that run r11 had recorded (``record``), which is its thirtieth
check.

7. B changes by region
======================

The ECO of B added 1,333 cells, resized 5 and moved 2. Its flow timing at SS
and FF, with the B constraints and B parasitics, was setup +27.5 ps and hold
+9.4 ps, and 851 pins over 100 ps on the A database fell to 0. The A database
already met hold at 10 ps, because the routed repair of A runs with a margin
of 10 ps, so the ECO added no hold cell. The changes by floorplan region
(``eco/count_changes.py``) are given below. The sign-off goal counts 1.35%,
against the placed cells of B with taps left out. The table counts against
every placed instance of A, taps included.

================================  =========  =========  =========  =========
Region                            Added      Resized    Moved      Changed
================================  =========  =========  =========  =========
West strip                        1          1          0          2
Southwest corner                  0          0          0          0
West half, middle band            10         0          0          10
West half, north and south        1          0          0          1
West half, stack bank channels    499        0          0          499
Middle, router gap                23         2          1          25
East half, middle band            33         2          1          35
East half, north and south        2          0          0          2
East half, tape bank channels     632        0          0          632
East end, north and south         0          0          0          0
East end, patch-queue channels    132        0          0          132
East strip                        0          0          0          0
Total                             1,333      5          2          1,338
Share of 104,303 placed                                            1.28%
Limit, 3%                                                          3,129
================================  =========  =========  =========  =========

8. Not checked
==============

The power, IR drop and SRAM path figures rest on typical-only SRAM views and
are estimates. The three SPEF files of each view set hold one extraction,
because the kit has one set of RC rules. The flow's own LVS target was not
run, since it fails as installed; the sign-off ``lvs`` check traced the GDS
metal to the cell pins.
