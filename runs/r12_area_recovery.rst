=========================================
r12: standard-cell area recovery of A
=========================================

1. Starting point
=================

The final A layout of release 1.0 (run r11b) holds 14,071.2 um2 of standard
cells against the goal of 12,700 um2 that release 1.1 adds. The table below
gives it by class, as ``scripts/area_classes.py`` reads the final DEF. Scan
flops and the logic of synthesis make up 85% of it.

Three causes were read from the logs of r11b before any change.

- Timing-driven global placement ran its own repair at 30% and 18% overflow
  (+1,195 um2 and +100 um2 by its own report, 10.8% of cell area), on wires that
  were still far from their final length. Most of the 18,801 ``rebuffer`` cells
  come from there.
- The setup repair at placement started from 64 failing endpoints (worst
  -234 ps, all in the drain decision of ``u_tape`` and the tape buffer valid
  bits) and sized 20,257 cells up in its first pass, +2.6% of area.
- The 64-entry document-end FIFO of ``u_tape.u_drain`` (1,344 flops) lay at the
  west edge, 150 um from the drain registers that read it (finding f of the
  release 1.0 review). Its cells have few nets to the rest of the drain, so
  density spreading placed them where room was, behind long wires, repair
  buffers and hold cells.

Every run below starts from a clean build folder and ends at the final layout
of the flow. Runs r12a, r12m10 and r12m0 ran on the working tree of 72b56da with
the changes that were then committed. Runs r12b and r12c match commits e82e1b6
and 1774d01. Setup and hold are the flow's figures at the final stage. Hold is
read at FF with the 5 ps uncertainty of the A constraints.

2. Attempts
===========

2.1 Attempt 1, run r12a
-----------------------

Changes: synthesis at high effort with clock gates inferred for enables of
eight bits or more (364 gates, their test enable moved onto ``scan_en`` by
``flow/scan_swap.tcl``), global placement without its own repair passes, the
end FIFO held in a region centred on the registers of its fan-out cone, and
hold repaired with a 4 ps margin in place of 10 ps. The margin comes from
``scripts/hold_correlation.py`` on the final layout of r11, which paired 32,553
endpoints of the flow's timing and of sign-off at FF. Over the 16,890 endpoints
under 30 ps the flow read 0.38 ps more than sign-off on average and 3.3 ps more
at most, so 4 ps covers it.

Result: 13,789.4 um2 (-2.0%), setup +60.5 ps, hold +9.7 ps. A sign-off run
limited to gatesim, equiv, rtl, structure, crossings, slack, clocks,
electrical, placement, power, ir and goals passed all of these but two. Setup
read +61.8 ps, hold +9.4 ps, and power 128.55 mW. ``crossings`` failed because
three synchronizer first stages stood together at the tail of chain 1, and the
stitch moved only the last one. ``goals`` failed on the cell area, as expected.
The stitch now moves the last flop that is no first stage to the end.

The end FIFO was placed in a 39.8 um square region at (145.6, 35.5). The
buffers that global placement no longer added came back in the placement
stage's slew repair (``load_slew``, +370 um2), so attempt 1 gained in logic
(-466 um2 with the clock gates) and not in buffers.

2.2 Attempt 2, runs r12m10, r12m0 and r12b
------------------------------------------

The slew margin of the placement repair is 20%, which targets 112 ps against
the 140 ps limit. With 10% (r12m10) the final area was 13,761.8 um2, setup
+41.4 ps and hold +9.1 ps. With 0% at placement and after routing (r12m0) it
was 13,793.0 um2, setup +23.9 ps and hold +4.3 ps. Of the 7,199 nets over
112 ps after global placement of r12b, 2,555 lay between 112 and 140 ps. Most
of the buffers serve nets of 8 to 63 loads driven by x1 flops and by the
inverters of synthesis, which miss 140 ps by far, so the margin is not the
cause and stays at 20%.

The setup repair at placement was then tried on the r12a placement. With only
steps that change a few cells, area fell by 525 um2 but the worst slack stayed
at -210 ps. Without the sizing pass (``-sequence {buffer unbuffer swap remap
clone}``) all endpoints met with +41.7 ps and area fell by 89 um2. A setup
margin of -1 ps saved 13 um2, and ``-recover_power`` after the repair took every
move back. Run r12b took the repair without sizing: 13,762.5 um2, setup
+31.4 ps, hold +8.8 ps. The equivalence job (make equiv) proved the placed
netlist equal to the RTL with the synthesis hints of the clock gates, and the
scan shift and reset-state simulations passed once the chain trace followed the
clock inverters (``CKINVDC``) that repair puts on some chains.

Synthesis variants judged at placement on the r12b flow: clock gates from four
bits saved 48 um2, synthesis aimed at area 18 um2, and a 112 ps transition limit in
synthesis added 29 um2. None was taken.

2.3 Attempt 3, run r12c
-----------------------

Synthesis kept every register of the source, constant and equal ones too, so
that the RTL check of sign-off could pair them. When synthesis may drop
constant registers and join equal ones, 295 flops go: 96 constant bits each of the tape buffer and record
rows, flags of ``u_grammar``, and equal bits of ``u_depth`` and
``u_bracket.u_match``. A sign-off run limited to rtl, equiv, crossings,
structure and gatesim passed all five on this layout, and make equiv proved it
equal to the RTL.

Result: 13,501.8 um2 (-4.0% against r11b), setup +41.7 ps, hold +10.2 ps.

A clean ``make signoff`` of commit 85d6113, which holds this change, then ran
the whole sign-off on A. It ended SIGNOFF OPEN with 26 checks passed and only
the cell area goal open (13,502 um2), setup +49.0 ps, hold +10.2 ps and power
128.19 mW. The own target check failed on the clock insertion, though:

.. code-block:: text

   clock insertion clk        MISS   356.8 ps (min 291.8, mean 311.6, 16030 pins)   at most 350 ps
   clock skew clk             pass   65.0 ps                                         at most 80 ps

The latest pins are the clock pins of tape bank 7 (356.8 ps) and the valid
bits of the tape buffer of bank 6 (347.5 ps), behind two leaf buffers in a row
that the tree builder placed. At the end of clock tree synthesis the builder
read 324.4 ps, so the routed clock wires of this placement added the rest.
Run r12b reached its latest pin at 325.3 ps. The change was reverted
(commit c4ea9d4), and the release takes the layout of r12b. That run of
commit 85d6113 was stopped after its A checks.

3. Area by class
================

The table gives the final layouts of the release 1.0 run and of the three
attempts.

.. code-block:: text

   =====================================  =======  ========  =======  ========  =======  ========  =======  ========
   Class                                        r11b               r12a               r12b               r12c
   -------------------------------------  -----------------  -----------------  -----------------  -----------------
                                            Cells       um2    Cells       um2    Cells       um2    Cells       um2
   =====================================  =======  ========  =======  ========  =======  ========  =======  ========
   Scan flops                              16,402   6,010.6   16,402   6,026.4   16,402   5,991.4   16,107   5,884.1
   Clock gates                                100      54.5      464     169.9      464     170.5      464     171.0
   Timing repair buffers and inverters     18,801   1,239.5   14,565     849.5   13,149     842.8   11,469     744.4
   Slew and load repair buffers               350      28.9    4,731     398.8    5,657     478.6    5,587     478.0
   Logic remapped by timing repair          1,650     173.4    2,767     294.0    1,507     159.9    2,282     241.1
   Hold and SRAM delay cells                5,815     371.5    5,299     346.5    5,063     325.2    5,492     359.9
   Port buffers                             1,213      88.7    1,214      89.2    1,214      89.4    1,214      88.4
   Clock tree buffers                       1,129     206.7      984     183.2      987     184.8    1,010     185.7
   Other cells of synthesis                52,576   5,897.3   46,958   5,431.8   47,906   5,520.1   46,386   5,349.3
   Total                                   98,036  14,071.2   93,384  13,789.4   92,349  13,762.5   90,011  13,501.8
   =====================================  =======  ========  =======  ========  =======  ========  =======  ========

4. What limits the area
=======================

The release takes the layout of r12b, 13,762.5 um2, 2.2% below release 1.0.
The goal is missed by about 1,060 um2 after three attempts (about 800 um2 in
r12c, which broke the insertion cap), and it stays in signoff/pending with the
figure of the release run. In r12b the scan flops take 5,991 um2 (44%),
because the design stores its windows and rows in flops. The tape buffer
entries (2,048 bits), the record rows (2,520), the staging rows (1,024), the
router slots (804) and the end FIFO (1,344) alone hold about 7,700 of the
16,402 flops, at 0.3645 um2 each for the only scan flop of the kit. The logic
of synthesis (5,520 um2) is mostly the read multiplexers of those arrays. The
repair buffers (1,321 um2) drive those multiplexers' selects, up to 63 loads
a net. A further cut needs the arrays in SRAM or narrower, a change of the
architecture that this release does not make.

5. Not run
==========

Runs r12a and r12b got no whole sign-off run of their own. Run r12a got the
listed checks only, and r12b is the layout of the release run, which the
*Honesty-JTB Release Notes* (section 5) and runs/signoff.csv record. The B
stepping of r12c was not carried to a verdict.
