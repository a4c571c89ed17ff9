================================================
f00: port-fed clock gate enables at 1052 ps
================================================

1. Cause
========

The fast grade runs A's function at a 1052 ps core clock with the 650 ps input
delay of ``m_tape_tready`` kept. Synthesis turns every enable shared by four
bits or more into an ICGx1 clock gate, and the enables of seven gates of
``clk`` start at ``m_tape_tready``. The tree builder balances levels, so a
gate with six flops still stands two buffer stages above them, and its clock
pin arrives 23 to 97 ps before its flops. The enable is captured at that pin,
with the gate's own setup of 41 to 98 ps, where a scan flop needs about 31 ps.
In the CTS stage repair had also sized some of these gates to DC variants
(``clockgate$_46`` became ICGx4DC in the ``before`` run, and A's final layout
holds ICGx5p33DC and ICGx6p67DC at ``clockgate$_46`` and ``_48``), whose
enable setup is 35 to 40 ps above that of the plain ICGx1 to ICGx5 at the same
clock and enable slew.

The table gives every gate of ``clk`` whose enable cone starts at an input
port, read on A's final layout (run r25) with its SPEF at 1052 ps and 10 ps of
hold uncertainty (``reports/6_final_gates.rpt`` of
``flow/fast/gate_timing.tcl``). Clock arrivals are the early ones at SS, which
the setup check captures with.

====================================  ==============  =====  =====  ======  =====  ========  ===========  =======
Gate                                  Worst start     Flops  Depth  Logic   Setup  Gate clk  Flop clk     Slack
====================================  ==============  =====  =====  ======  =====  ========  ===========  =======
``clockgate$_45``                     m_tape_tready       6      8   267.5   55.9     176.4  248.5-249.0   -108.3
``clockgate$_46``                     m_tape_tready       6      8   266.5   88.1     220.5  273.0-273.7    -95.5
``clockgate$_47``                     end_head[3]         6     24   868.4   55.8     176.4  249.2-249.3    -73.7
``clockgate$_48``                     end_head[3]         6     24   869.4   97.9     207.8  265.9-267.7    -79.8
``clockgate$_247``                    m_tape_tready       5      8   237.4   56.4     199.5  242.3-242.7    -55.6
``clockgate$_248``                    m_tape_tready       4      8   237.0   57.1     248.2  271.3-271.4     -7.4
``u_tape.u_drain.u_or_gate.u_cell``   m_tape_tready     516      6   172.2   56.6     153.1  249.6-271.5    -37.0
``u_tape.u_record.u_or_gate.u_cell``  read_returned     112     15   759.2   55.5     175.3  241.2-243.2    +15.1
``clockgate$_36``                     m_desc0_ready       6      3   116.1   54.9     218.5  241.5-241.7   +217.4
``clockgate$_9``                      m_desc1_ready       6      5   190.3   52.9     218.5  241.7-241.8   +143.5
``u_in.u_head_gate.u_cell``           s_idx_tvalid      297      6   207.2   47.2     175.8  252.2-258.9   +153.8
``u_in.u_skid_gate.u_cell``           s_idx_tvalid      297      6   240.7   49.6     167.6  236.5-244.6   +109.6
``u_router.g_link[0].u_out_gate``     m_desc0_ready      64      3   104.7   85.9     199.9  244.7-245.6   +179.2
``u_router.g_link[1].u_out_gate``     m_desc1_ready      64      3   142.7   87.4     200.7  242.3-243.6   +138.8
====================================  ==============  =====  =====  ======  =====  ========  ===========  =======

Times are in ps. ``clockgate$_47`` and ``_48`` also have a 24-level path from
``u_tape.u_drain.end_head[3]`` that is worse than their port path on this
layout. The three gates of ``reg_clk`` fed from the register port have a
10 ns period and are left out. The worst path of ``m_patch_tready`` reads
+21.5 ps on this layout. ``flow/fast/gate_enables.tcl`` lists a gate whose
enable has less than 150 ps of slack with ideal clocks at the start of the
clock tree stage. On A's placed database that rule lists exactly the seven
failing gates of the table (51 to 132 ps), and the others have 189 ps or more.

2. Fix
======

The six small gates are replaced by hold multiplexers, so that each enable is
captured at the clock pins of its own flops, 24 to 72 ps later than at the
gate in the ``before`` run, with the flop's setup in place of the gate's.
Synthesis keeps the multiplexers of the registers listed in
``fast/hold_mux_registers.txt`` (``m_count``, ``m_row``, ``m_last``,
``t_count``, ``t_row``, ``t_last``, ``or_keep`` and ``or_last`` of
``u_tape.u_drain``, 33 bits) and builds no gate for them. The RTL is not
changed. The netlist has 6 inferred gates fewer (383 for 2,480 bits instead of
389 for 2,513) and 635 cells more (69,756), and the synthesis estimate of area
rises by 24.4 um2 (15,538.3 to 15,562.7), far inside the specification's area
limit for the grade. The scan flops keep their own scan multiplexer, so shift
mode needs no change.

In the clock tree stage ``flow/fast/gate_enables.tcl`` bars the DC clock
gates, so that repair sizes the remaining gates among the plain ones, and
lists the port-fed gates of ``clk`` under the 150 ps margin.

Two other fixes were measured and not taken. Clones of the seven gates, in
groups of at most 24 flops placed at the centre of their flops and kept at the
leaves of the tree (``flow/fast/gate_clones.tcl`` with the tree hook
``tools/fast/clock_tree.tcl``), moved the gate clocks to 219 to 267 ps. The
drain gate's enable then drives 32 gate pins across the east half of the core.
While DC gates were allowed, repair sized the leaf gates to ICGx8DC, whose
setup of about 94 ps took back the gain (``build/study/gates``, a first leaf
run made with the same clone script before the DC gates were barred). With DC
gates barred, ``clockgate$_46`` still read -32.5 ps. A hold multiplexer on the
drain's output register as well (an RTL patch on a copy that clocked
``or_data`` and ``or_count`` from ``clk``, with DC gates allowed, run
``build/study2/holdmux``) put 549 multiplexer selects on the ``m_tape_tready``
cone. There ``or_data`` read -111.5 ps and the worst path of the port -152.3
ps, so the patch was dropped. The drain's output gate therefore stays a gate.

3. Stages and inputs
====================

The grade's flow calls the lever at the stages below.

=====================  ====================================================================
Stage                  Call
=====================  ====================================================================
Synthesis              ``make fast-synth`` (``tools/fast/fast.mk``, included after
                       ``tools/flow.mk``) writes ``$(FAST_BUILD)/synth/jtb.v`` and its
                       hints from the unchanged RTL and ``FAST_SYNTH_SDC`` (default
                       ``FUNC_SDC``). The floorplan reads it as ``$(BUILD)/synth/jtb.v``
                       when ``FAST_BUILD`` is the build folder.
Clock tree             ``source flow/fast/gate_enables.tcl`` in ``flow/cts.tcl`` right
                       after ``set_routing_layers``, once the constraints, wire values and
                       cell bars are set and before the SRAM clock pins and the trunk. It
                       sources ``flow/fast/gate_report.tcl`` and sets ``short_gates``.
Equivalence            ``make fast-equiv`` on ``$(FAST_BUILD)/3_1_global.v``
Report                 ``flow/fast/gate_timing.tcl`` on ``4_cts`` or, with ``GATE_STAGE``,
                       on any stage database with or without its SPEF
=====================  ====================================================================

The register list names A's registers, so it must be checked against the
gates that ``gate_enables.tcl`` lists on the grade's own placement. In
``grade_holdmux`` it listed the drain's output gate alone. A gate with only a
few flops that is listed there can be added to the register list.

4. Results
==========

The runs are made with ``tools/fast/gate_study.sh`` at ``THREADS=2`` on CPUs 4
and 5, in a study copy of the scripts whose functional constraints have a 1052
ps period and 10 ps of hold uncertainty. The first four start from A's
databases of run r25 (``build/a``, copies). ``before``, ``plain`` and ``leaf``
take A's placed database through the clock tree stage
(``build/study4/before``, ``build/study5/plain`` and ``build/study5/leaf``).
The lever run ``build/study5/holdmux`` synthesizes with ``make fast-synth``,
places with A's constraints and its 1176 ps period, and runs the clock tree
stage at 1052 ps with ``gate_enables.tcl``. The figures are read with
estimated wires at the end of the clock tree stage.

The table gives the worst setup slack of each enable at SS in ps: at the gate
enable in the gated runs, and at the D pins of the held registers in the lever
run.

===============================  ==================  ========  ========  ========  ========  ========
Registers                        Gate in A           A final   before    plain     leaf      holdmux
===============================  ==================  ========  ========  ========  ========  ========
``m_count`` (4)                  ``clockgate$_45``     -108.3      +3.8     -14.6     -13.1     +65.1
``m_row`` (7)                    ``_45``, ``_46``      -108.3     -20.0     -14.9     -32.5     +62.3
``m_last`` (1)                   ``_46``                -95.5     -20.0     -14.9     -32.5     +49.6
``t_count`` (4)                  ``_47``                -73.7     -20.5      -7.1      -0.1      +9.5
``t_row`` (7)                    ``_47``, ``_48``       -79.8     -20.5      -7.1      -0.1      -0.6
``t_last`` (1)                   ``_48``                -79.8     -20.3     +22.0      +5.6      +0.2
``or_keep`` (8)                  ``_247``, ``_248``     -55.6     +13.3     +54.3     +19.4     +25.4
``or_last`` (1)                  ``_248``                -7.4     +42.3     +61.8     +38.5     +63.0
``or_data``, ``or_count`` (516)  drain output gate      -37.0     -11.2     +29.6     -11.7     -19.2
===============================  ==================  ========  ========  ========  ========  ========

In the ``leaf`` run the drain gate's figure is the worst of its 32 clones
(-11.7 to +32.8 ps). The table gives the other figures of the same runs.

===============================  ========  ========  ========  ========  ========
Figure                           A final   before    plain     leaf      holdmux
===============================  ========  ========  ========  ========  ========
Worst setup from m_tape_tready   -108.3    -83.0     -73.7     -76.2     -68.2
Worst setup from m_patch_tready  +21.5     +65.1     +91.3     +66.4     +74.9
Worst hold slack                 +6.7      +5.6      +3.2      +6.0      +4.3
Clock gates                      489       489       489       520       483
Cells                            101,232   99,189    98,881    98,386    100,952
Cell area (um2)                  12,627.7  12,710.0  12,652.9  12,713.0  12,725.9
``clk`` latency min to max (ps)  228.7-    235.8-    229.4-    250.3-    242.6-
                                 328.7     341.5     321.0     348.7     346.0
===============================  ========  ========  ========  ========  ========

The latency range is that of ``report_clock_latency`` at SS with early and late
derates, so it is wider than the own clock check on routed wires. The lever
run's placement holds 91,855 cells in 12,080.5 um2, against 91,769 in 12,099.1
um2 for A.

The held register ``t_row[3]`` shows where the time went in the lever run.

.. code-block:: text

   build/study5/holdmux, report_checks -to u_tape.u_drain.t_row[*]$_DFFE_PP_/D
           321.61  321.61   clock network delay (propagated)
           650.00  971.61 ^ input external delay
             0.05 1283.06 ^ u_tape.u_drain.t_row[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           296.60 1348.60   clock network delay (propagated)
           -31.19 1282.41   library setup time
                    -0.65   slack (VIOLATED)

   build/study4/before, report_checks -to clockgate$_46/ENA
             5.39 1167.66 ^ clockgate$_46/ENA (ICGx4DC_ASAP7_75t_L)
           212.58 1264.58   clock network delay (propagated)
           -81.91 1147.67   library setup time
                   -19.98   slack (VIOLATED)

The worst hold slack of the held registers is +23.7 ps (``t_count[2]``), and
that of ``m_tape_tready`` +15.1 ps, in the lever run.

Two more runs synthesize and place at 1052 ps as the grade will, from the
unchanged RTL with the study constraints: ``grade_before`` with A's scripts and
``grade_holdmux`` with ``make fast-synth`` and ``gate_enables.tcl``
(``build/study6/grade_before`` and ``build/study6/grade_holdmux``). The table
gives the same enables at the end of their clock tree stages, in ps.

===============================  ==================  ============  =============
Registers                        Gate in A           grade_before  grade_holdmux
===============================  ==================  ============  =============
``m_count`` (4)                  ``clockgate$_45``          +19.7          +38.8
``m_row`` (7)                    ``_45``, ``_46``           +19.7          +13.9
``m_last`` (1)                   ``_46``                    +22.4          +50.2
``t_count`` (4)                  ``_47``                    +25.8           -0.0
``t_row`` (7)                    ``_47``, ``_48``           -15.2           -3.4
``t_last`` (1)                   ``_48``                    -15.2          +15.2
``or_keep`` (8)                  ``_247``, ``_248``         -14.5          +14.3
``or_last`` (1)                  ``_248``                   -14.1          +23.0
``or_data``, ``or_count`` (516)  drain output gate          -23.1           +9.9
===============================  ==================  ============  =============

In ``grade_before`` repair had again given ``clockgate$_46``, ``_48``,
``_247`` and ``_248`` cells with 86 to 91 ps of enable setup. The table gives
the other figures of the two runs.

===============================  ============  =============
Figure                           grade_before  grade_holdmux
===============================  ============  =============
Synthesis cells                  71,312        70,475
Synthesis area estimate (um2)    15,674.4      15,619.4
Worst setup from m_tape_tready   -40.1         -85.6
``u_tape.u_drain.hold``          -31.3         -85.6
Worst setup from m_patch_tready  +72.3         +40.5
Worst hold slack                 +6.1          +0.8
Clock gates                      489           483
Cells                            102,321       96,477
Cell area (um2)                  12,825.9      12,613.8
===============================  ============  =============

The path to ``u_tape.u_drain.hold`` has 285 ps of logic from the port in
``grade_before`` and 387 ps in ``grade_holdmux``, through other cells in each
netlist. Its early part drives the enable nets, which now load 33
multiplexer selects in place of 6 gate pins, but the runs on A's placement
read it at -83.0 ps before and -68.2 ps with the lever, so the loss was not
traced to the lever.

The equivalence checker proved the placed netlists of both lever runs equal
to the unchanged RTL (``make fast-equiv BUILD=build/study5/holdmux`` and
``BUILD=build/study6/grade_holdmux``, exit 0 each). Registers were left free
to pair, and ``scan_en`` was held at 0. The checker's verdict line is kept in
the *Log excerpts of the tools by run*, section 3.

5. Open points
==============

The same enables move by 20 to 35 ps between runs that differ only in the
tree, because repair rebuilds the ``m_tape_tready`` cone around its worst end.
That end is not a gate: ``u_tape.u_drain.hold`` at -68 to -108 ps through 16
levels of logic in every run, and the grade has to close it by other means.
The lever runs still read -0.6 and -3.4 ps at ``t_row``, and the drain's
output gate read -19.2 ps on A's placement and +9.9 ps in ``grade_holdmux``,
so no fix of this study closed it in every run.

The lever was measured at the end of the clock tree stage only. Routing,
extracted timing, the FF corner after routing, shift-mode timing, power,
sign-off and the testbench on the netlist were not run. The study constraints
are A's with the period, the hold uncertainty and the one-period bounds at
1052 ps, not the grade's own. The study copy bars the
DC gates from the clock tree stage on, and whether placement repair picks
them for the grade was not checked. The 33 held flops now take a clock edge
every cycle, which costs clock power that was not estimated.
