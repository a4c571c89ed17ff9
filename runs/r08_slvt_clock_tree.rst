=====================================
r08: SLVT clock tree
=====================================

1. Runs
=======

Both runs were taken from the frozen RTL to the final layout with ``make`` on
the flow of c692bd8. Run r08a was built in a scratch folder, and r08b is the
same flow built into the default build folder with its hand-off views. Rows
r08a and r08b of ``runs.csv`` hold their figures. Synthesis was not rerun for
r08b, because its inputs did not change.

2. Cause
========

In r07b the latest clock pin arrived at 361.5 ps at SS with derates, over the
cap of 350 ps. The latest pins were SRAM clock pins, which sit one buffer
stage behind the leaf nets. The trunk, the tree buffers and the SRAM clock
buffers were all LVT.

3. Fix
======

The trunk buffers, the tree buffers and the SRAM clock buffers are now SLVT
(``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` of the SL library). The SL
Liberty of every corner, the SL LEF and the SL GDS were added to the stages, to
the GDS merge and to the clock check. Fill now includes the SL fillers, since
placement of fill stopped on the SLVT rows with ``No fillers found for SLVTN``.
Every other cell stays LVT, because the SL library is on the don't-use list
outside the tree builder. The clock gates keep their RVT kit cells, since
their flavour is fixed by the clock gate wrapper of the RTL.

SLVT makes up 1,010 of 98,423 cells (1.0%, limit 32%):

.. code-block:: text

   508 BUFx8_ASAP7_75t_SL
   233 BUFx12f_ASAP7_75t_SL
   202 BUFx4_ASAP7_75t_SL
    67 BUFx16f_ASAP7_75t_SL

4. Results
==========

The table compares the target check and the final timing reports of r07b and
r08b (SS with derates, routed and extracted). Hold is given at FF.

==============================  ============  ============
Figure                          r07b          r08b
==============================  ============  ============
latest clock pin (ps)           361.5         333.6
earliest clock pin (ps)         325.3         294.9
mean arrival (ps)               340.3         311.7
skew (ps)                       36.3          38.7
setup WNS (ps)                  +42.3         +66.7
hold WNS, functional (ps)       +7.1          +11.2
hold WNS, shift (ps)            +7.1          +11.2
cells                           98,199        98,423
final utilization (%)           52.4          52.4
router violations               0             0
==============================  ============  ============

.. code-block:: text

   clock clk sinks 16325 min 294.9 mean 311.7 max 333.6 skew 38.7
   late  clk 333.6 u_tape.g_bank[5].u_bank.u_macro/wclk
   check_targets: PASS (0 of 10 targets missed or unread)

The tree report after the tree stage (estimated wires) moved from 287.8 to
405.2 ps in r07b to 265.1 to 369.5 ps in r08b. The final electrical report of
r08b is empty. Runs r08a and r08b gave the same figures in every column, so
the spread seen between r07a and r07b did not appear between these two.

5. SRAM clock pins
==================

The latest flop clock pin of r08a is at 324.8 ps
(``u_tape.g_bank[0].u_buffer.entry_fresh[0]``), so the SRAM pins stand about
9 ps after the flops. Feeding the SRAM clock buffers one level up the tree
brought them about 60 ps ahead of the flops in the r06 trials, which would
spend most of the skew budget. The SRAM clock buffers therefore stay on the
leaf level.

6. Not checked
==============

The latest clock pin leaves 16.4 ps of the 350 ps cap, which is about the
17 ps spread seen between r07a and r07b. Only two builds of the new flow were
made, so its spread is not known. Sign-off has not been run on r08b. Power,
drop, gate-level simulation, equivalence, structure, crossings and the rtl
check were not run.
