=================================================
r06: slew limits, clock insertion and equivalence
=================================================

1. Runs
=======

Each run was taken from synthesis to the hand-off views with ``make``, on the
RTL that selects the record buffer's head row one-hot. Rows r06a to r06c of
``runs.csv`` hold their figures.

The table lists the runs.

=====  ==========  ==============================================================
Run    Flow        Change
=====  ==========  ==============================================================
r06a   5b65888     none (reference build of the new RTL)
r06b   edd1d52     limits repaired with ``scan_en`` free, 20% slew margin
r06c   a8b3026     SRAM clock buffers placed beside their leaf buffer
=====  ==========  ==============================================================

2. Slew at the scan enable
==========================

The functional constraints hold ``scan_en`` at 0 by case analysis. The timer
then treats the whole ``scan_en`` net and its buffers as constant, so neither
repair nor the flow's own reports looked at their slew. Timing-driven global
placement had buffered the net (1,861 of its 17,824 buffers), timing repair at
placement removed most of them again, and the routed design reached 397 ps on
the SE pins:

.. code-block:: text

   u_tape.g_staging_row[1].g_staging_word[1].word[5]$_DFF_P_/SE  140.00  397.04 -257.04 (VIOLATED)

Having the limit repair take the case settings of the ports into account did
not help, because only the port's own net is concerned and the buffered nets
behind it stay constant. The stages now take the case off for the last limit repair of placement, of the
tree stage and of global routing, and for a last routed repair pass that mends
limits only (setup margin -1000 ps, no hold repair). Every stage's electrical
report is written with the case off as well. Repairs keep 20% of the slew
limit in hand before routing (112 ps) and 10% after it, and 10% of the
capacitance limit.

The table compares the flow's own final report (``6_final_electrical.rpt``,
SS, extracted) of the two runs.

=====  ===============  ==========  ==========  =========
Run    Slew violations  WNS (ps)    Hold (ps)   Cells
=====  ===============  ==========  ==========  =========
r06a   1,489            +41.0       +10.0       98,533
r06b   14               +35.6       +10.7       99,092
r06c   0                +49.6       +5.5        97,719
=====  ===============  ==========  ==========  =========

The 14 left in r06b all lie on clock nets, which ``repair_design`` does not
touch: the inputs of the SRAM clock buffers (up to 156 ps) and the leaf nets
that feed them. Each SRAM buffer stood at its macro, so the wire to the macro
hung on the leaf level's net. Run r06c places each such buffer beside the leaf
buffer whose net feeds it, and its report is clean. Its detailed routing left 3
violations (r06a and r06b left none), which have not been looked at.

3. Cell count
=============

Synthesis gives 71,300 to 71,500 cells. Timing-driven global placement adds
17,824 buffers and inverters (+10.5% of area), and the design ends near
99,000 cells, close to the limit of 100,000. Tracing each added buffer back to
the first cell that is not one gives 6,350 root nets, about 2.8 buffers each.
Only a few are wide:

==============================================  ========
Root                                            Buffers
==============================================  ========
``scan_en``                                     1,861
``u_bracket.u_match.match_increment`` source    152
``u_core_reset_sync.rst_n_sync``                76
every other root (6,347 nets)                   15,735
==============================================  ========

A buffer tree on the wide nets therefore cannot save much. Most of the
buffers serve nets of ten to thirty loads whose small drivers miss 140 ps at
SS. The broadcast to ``match_increment`` (218 data pins) would go away in the
RTL by registering the increment once per bank or lane group, but saves at
most some 150 cells. No synthesis setting for fanout was tried.

4. Clock insertion
==================

After routing, the flow's report (SS, derates, extracted) of r06a gives a mean
clock arrival of 319.6 ps and the latest pin at 389.7 ps, an SRAM clock pin
(``u_tape.u_record.u_queue_low.u_macro/clk``). Midway between early and late,
the flops lie between 300 and 347 ps and the SRAM pins between 350 and 361 ps.
The latest flops alone therefore come to about 364 ps late, and both the SRAM
pins and the tree itself must come down to meet 350 ps.

The table gives trials of the tree stage on the r06a placement, judged by the
latest pin at SS with derates on estimated wires (4_cts), not by routed
figures. They were run from a copy of the stage outside the repository.

===============================================  ==================  ========
Tree                                             Builder (ps)        Latest
===============================================  ==================  ========
as r06a                                          320.3 to 344.5      389.1
SRAM buffers fed one level up                    320.3 to 344.5      372.2
no trunk, SRAM one level up                      295.7 to 319.1      392.0
BUFx12f and BUFx16f only, SRAM one level up      330.3 to 345.9      376.3
no trunk, BUFx12f and BUFx16f, clusters of 32    309.2 to 332.5      379.7
===============================================  ==================  ========

Feeding the SRAM buffers one level up took them off the top of the list, but
put them at 249 ps early, about 60 ps ahead of the flops, which spends most of
the 80 ps skew budget. That change was not kept. Without the trunk the builder
reports 25 ps less, but gated branches then come later. In r06c the latest
pin is still an SRAM clock pin, at 393.3 ps (mean 328.4 ps). The insertion
target is not met.

5. Equivalence
==============

``make equiv`` on r06a proved the netlist after global placement equal to the
RTL in 35 s (exit 0, ``scan_en`` at 0, registers unpaired), and the checker's
proof certificate was accepted.

6. Sign-off
===========

Sign-off ran its electrical, slack and parasitics checks on r06b (567 s, four
threads). Parasitics passed at every corner, now that the clock trunk and SRAM
clock nets are named apart from their buffers. Slack passed in both modes at
every corner, with 41 ps of setup and 10.0 ps of hold to spare. Electrical
failed on the same 14 pins that the flow reported, at SS only:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst sram_clock_25/A 0.1585 ns (at most 0.14), sram_clock_22/A 0.1574 ns (at most 0.14)

7. Not checked
==============

Sign-off has not been run on r06c, whose own report shows no violation. The
insertion target of 350 ps is missed. Power, drop, gate-level
simulation, structure, crossings and the rtl check have not been run on any
r06 build.
