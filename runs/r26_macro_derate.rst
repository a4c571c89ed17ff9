=====================================================
r26: SRAM derate, hold pairing and the margins of A
=====================================================

1. Runs
=======

The flow of release 1.3 read hold at SRAM inputs up to 7.43 ps higher than
sign-off, and the cause was open (run r23). The SRAM macros have only typical
views, and the sign-off command holds such a cell to a 10% derate. Run r26
measures what that derate does, finds where the gap comes from, and pairs the
flow with sign-off again on A. All runs were pinned to four CPUs. The table
lists them.

=====  ========  ============================================================================
Run    Commit    What ran
=====  ========  ============================================================================
r26a   727a2c8   ``scripts/macro_derate.tcl`` at FF on the A database of release run r25,
                 once on the flow's parasitics and once on the sign-off parasitics of r25;
                 extraction of the same database with each extraction version of the router
                 and with three option sets, each timed the same way
r26b   f8eeeeb   ``make views THREADS=4 CPUS=6-9`` from an empty build folder, then ``signoff
                 run signoff/jtb.toml --only corners,parasitics,slack,clocks,electrical,sdc,
                 constrained,exceptions -j 2``, and ``scripts/hold_endpoints.tcl`` with
                 ``HOLD_CORNERS=FF`` in both modes, paired by ``scripts/hold_correlation.py``
r26c   32eee2d   ``scripts/scan_en_delay.tcl`` on the A database of r26b
r26d   a5a49fc   A with the 5% slew margin of run record *r26: transitions of A against
                 sign-off* (``BUILD=build/jtb_s5``), ``signoff run signoff/jtb.toml --only
                 slack,electrical -j 2`` and the pairing of r26b
=====  ========  ============================================================================

The A of run r26b is the A of release run r25. Its synthesized netlist, final
netlist and final DEF are byte-equal to those of r25, since commit f8eeeeb
changes only comments of the constraints, and its sign-off figures equal
those of r25.

2. What the sign-off derate covers
==================================

The constraints set the derate themselves, and sign-off reads it back from
them. Its written constraints of r26b hold, beside the 5% derates of every
cell and net:

.. code-block:: text

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
   set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]

The derate is on cell delays of the three SRAM cells, early and late, for clock
and data paths alike. Timing checks are not derated: the timer derates a check
arc only under ``-cell_check``, and a derate on a cell given without it touches
cell delays alone. The 50 ps hold check at an SRAM input is therefore timed as
the view gives it, and the derate moves only paths that start at an SRAM
output. Every stage of the flow and every ECO session reads the same lines
from the shared constraints of both modes, so there was nothing to add to the
libraries script or the ECO scenes.

Run r26a timed hold of every endpoint at FF with the derate and with it set
to 1 on the SRAM cells. The table gives the change.

=================================  ===========  ====================  ==========================
Endpoints                          Count        Endpoints that moved  Change (ps)
=================================  ===========  ====================  ==========================
SRAM inputs                        1,321        0                     0.00
Paths that start at an SRAM        16           16                    -0.79 to -21.80
Other endpoints                    33,511       0                     0.00
=================================  ===========  ====================  ==========================

The 16 paths that start at an SRAM read at least 180.0 ps of hold slack with
the derate. The derate is worth nothing at the SRAM inputs.

3. Cause of the hold gap
========================

The same FF session on the sign-off parasitics of r25, in place of the flow's
own, read sign-off's slacks:

==============================  ==========================  ===========================
Endpoints under 30 ps           Flow's parasitics (ps)      Sign-off parasitics (ps)
==============================  ==========================  ===========================
SRAM inputs, mean gap           +1.99                       -0.05
SRAM inputs, largest gap        +7.43                       +0.10
Other endpoints, mean gap       +0.42                       -0.07
Other endpoints, largest gap    +5.73                       +0.34
==============================  ==========================  ===========================

The gap is the extraction. On the r25 A the router's extraction gives a net a
median of 1.111 times the total capacitance of the sign-off extraction (1.045
at the 10th percentile, 1.238 at the 90th), with 0.981 times the resistance.
Extra wire capacitance slows the early data paths, so the flow reads hold
higher where wires are long, most of all on the nets into the SRAM pins at the
macros' west edges. The via resistances of the database already equal the
sign-off command's. Three older extraction versions of the router, which
read the gap at SRAM inputs at +1.51 ps, at +7.33 ps and as the default, and
three sets of its extraction options, one of which read +8.27 ps, left the gap
in place (*Log excerpts of the tools by run*, section 2), so the flow keeps
its extraction and covers the gap by margin. The extractions of
r26a and the per-net comparison of the two parasitic files were one-off session
and Python scripts that the repository does not keep. On the B database of
r25 the ECO's FF session on the sign-off parasitics came within +0.34 ps of
sign-off, against +6.82 ps on its own (run record *b07*).

4. Hold margin of A
===================

Run r26b passed every timing check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 836 s
   PASS  electrical   13 of 13 items passed, 830 s
   figures: period_ns=1.176 setup_slack_ns=0.023972 hold_slack_ns=0.010924 ...
   SIGNOFF PARTIAL jtb (not signed off): 8 passed

The pairing at FF covered all 34,848 endpoints in each mode. The table gives
the largest gap, flow minus sign-off, among the endpoints under each ceiling
in either reading, in functional mode. Shift mode gave the same figures.

=========  =========  ===========  =================================================  ============
Ceiling    Pairs      Most (ps)    Endpoint                                           Sign-off ps
=========  =========  ===========  =================================================  ============
15 ps      418        +1.99        ``...g_row[2].stored_word[486]$_DFF_P_/SI``         10.92
20 ps      7,030      +5.87        ``u_bracket.g_bank[4].u_bank.u_ram/wd_in[25]``     16.74
30 ps      15,936     +7.43        ``u_bracket.g_bank[4].u_bank.u_ram/wd_in[20]``     28.90
=========  =========  ===========  =================================================  ============

The flow's worst hold was +11.72 ps and sign-off's +10.92 ps. The margin
covers the largest gap under 20 ps, 5.87 ps, rounded up to whole picoseconds,
as in run r23, so ``hold_margin`` and ``routed_hold_margin`` stay at 6 ps and A
was not rebuilt for hold. The settings now give this derivation.

The A rebuilt with the 5% slew margin (run r26d) read hold nearer its margin,
+7.29 ps in the flow and +7.34 ps at sign-off. Its pairing gave a largest gap
of +1.79 ps under 15 ps, +3.87 ps under 20 ps (``u_tape.g_bank[6].u_bank.u_macro/wdata_in[60]``,
sign-off 18.13 ps) and +5.60 ps under 30 ps, in both modes, so the 6 ps margin
holds for it too.

5. Scan enable
==============

The constraints hold ``scan_en`` by case analysis in both modes and now state
the tester condition that this rests on: ``scan_en`` changes only while
``clk`` and ``reg_clk`` are stopped, at least one shift period (10,000 ps)
before the next clock edge. On the A of r26b (run r26c) the tree reached its
last scan-enable pin, the clock gate of staging word 1 of row 1, after
1,879.76 ps at SS, so the condition leaves more than five times the settling
time.

6. Not checked
==============

The TT corner was not paired, nor shift-mode paths from input ports beyond
the table of ``hold_correlation.py``. The extraction gap was measured on one
layout, and its cause inside the router's extraction was not traced further.
The settling figure of ``scan_en`` is the flow's reading at SS, with no
sign-off run on it.
