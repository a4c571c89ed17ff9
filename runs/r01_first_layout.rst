=====================================
r01: first layout of the full RTL
=====================================

1. Run
======

Commit 46eee0f was exported whole and taken from synthesis to GDS and the
hand-off views with ``make``, eight threads on CPUs 0 to 7. Each stage ran
once, and the stage times are given below. The figures in this record come
from that build and from ``runs/runs.csv`` (rows r01).

The table gives the wall time of each stage.

===========  ========  ==========
Stage        Time (s)  Memory (GB)
===========  ========  ==========
synth        12        0.7
floorplan    3         0.3
global       10        1.0
place        8         0.9
cts          42        2.4
route        46        3.3
finish       70        1.9
views        11        1.2
===========  ========  ==========

2. Size
=======

Synthesis reported 73,517 cells and 18,289 registers, 17,902.6 um2 with the
macros (11,361.7 um2 of cells), and 101 clock gates. This is 47% more cells
than the planned 50,000; the count is an estimate against the limit of
100,000. Synthesis estimated the clock of 1,176 ps met with 34 ps to spare.

Scan flops raised the cell area to 12,906.6 um2, and the core came out at
275.29 x 146.88 um (die 279.61 x 151.20 um). Placement added 10.5% of area
against the scan netlist, close to the 1.10 that the floorplan assumes. The
placed design held 92,749 cells and filled 51.9% of the core; after the tree,
hold repair and routing it held 109,745 cells and 55.0%.

3. Timing
=========

The table gives the figures of each stage at SS (hold at SS and FF), from the
stage's own parasitics: placement estimates with ideal clocks, then the tree,
global routes, and extraction after detailed routing.

===========  ========  ========  =============  ===================
Stage        WNS (ps)  TNS (ps)  Hold WNS (ps)   Cells
===========  ========  ========  =============  ===================
3_1_global   +64.7     0         +5.6           90,764
3_place      +86.2     0         +25.4          92,749
4_cts        +10.4     0         +9.9           103,926
5_route      +39.3     0         +7.1           109,745
6_final      +39.3     0         +7.1           109,745
===========  ========  ========  =============  ===================

At placement the latest paths end in ``u_tape.write_data`` (the lane-to-bank
crossbar into the staging row), ``u_depth.decode_reach`` and
``u_depth.slot_running`` (the running tape slot, a one-cycle loop) and
``u_bracket.ev_lane_count``, all with 86 to 96 ps to spare. After routing the
latest is the lane decode of the depth unit, from ``u_in.in_data[105]`` to
``u_depth.decode_reach[0]``, then the clock-gate enables of the record rows in
``u_tape.u_record`` and the stack bank addresses in ``u_bracket``:

.. code-block:: text

   u_depth.decode_reach[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1455.03 1415.76   39.27 (MET)
   u_tape.u_record.g_row[1].u_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L) 1268.51 1218.24   50.27 (MET)
   u_bracket.g_bank[5].u_bank.u_ram/addr_in[2] (fakeram7_128x64) 1428.27 1365.39   62.88 (MET)

4. Clock tree
=============

The tree builder reported the core tree between 338.2 and 357.0 ps at SS with
18.8 ps of skew, and the reg_clk tree at 67 ps. After extraction the mean clock
arrival at SS is 336.7 ps (``reports/6_final_latency.rpt``). With derates the
latest SRAM clock pin arrives at 387 ps and the earliest register at 296 ps.
The insertion is over the 350 ps target at its latest pins; ``r03_clock_tree``
gives the trials.

5. Routing and congestion
=========================

Global routing left 150 gcell edges over the capacity that the 0.25 layer
adjustment leaves, all with free tracks, so the real overflow is zero. Of the
first 155 markers, 64 lie in the gcells from 125 to 150 um east and 50 to 75 um
north, where the event beat of ``u_bracket`` (lane words, patch words and slots,
about 1,700 bits) crosses the die centre to ``u_tape``, and where the clock
trunk ends. Detailed routing ended with no violation.

6. Hold cells and threshold voltages
====================================

Hold repair placed 14,216 buffers and 1,314 SRAM input delay cells, 981.4 um2 or
6.3% of the cell area, against the limit of 10%. Most of the buffers sit on the
scan paths from QN to SI. Every cell is LVT, so the SLVT share is 0%.

7. Not checked
==============

On this build, ``make check-floorplan`` passed (4 s), ``make equiv`` proved the
netlist after global placement equal to the RTL with ``scan_en`` at 0 (20 s),
and sign-off ran only ``--early`` on the global placement (PASS on sdc,
constrained, exceptions and taps, 328 s). Its slack, clocks, electrical,
power, drop, DRC and LVS checks have not been run. Port budgets against the
mean arrival, the fast corner's setup and the shift mode's setup have been read
only as the flow times them. The scan chains have not been flushed in
simulation.
