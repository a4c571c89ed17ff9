==========================================
f04: placement repair within the area goal
==========================================

1. Cause
========

In run f03 the cell area after the clock tree was 13,842.1 um2, against the
goal of 13,400 um2 for the final layout with its spares, and A's 12,651.0 um2
at the same stage. Most of the difference arose in placement repair, whose
buffering pass inserted 35,204 buffers for 5.5% of cell area and took the
worst slack from -108.9 to -87.1 ps in its own view only, with the total
negative slack going from -688.3 to -318.9 ps. Detailed placement then left
-15.06 ps. The repair table of the placement log of f03 is kept in the *Log
excerpts of the tools by run*, section 2.

2. Fix
======

The grade's placement repair keeps the moves of A but buffering, and adds the
threshold voltage swap: ``unbuffer swap remap clone vt_swap``. Sizing is left
to the clock tree stage, as in A. The design rule repair that follows still
buffers for slew and load.

Two placement trials ran on the spares database of run f03 before the build
(``flow/place.tcl`` alone, 2 threads each): trial a with the moves above, and
trial b with A's moves and no threshold voltage swap, to see what the cone
region gives alone. Trial a gave the same figures as the build below.

3. Results
==========

Run f04 is commit 825e724 built with ``make fast-cts THREADS=4 CPUS=0-3``.
Slacks, counts and shares come from ``make fast-endpoints`` at SS, cell area
and cell counts from ``reports/*.metrics``.

=============================  ===============  ===============  ===============  ===============
Figure                         f03, placed      f04, placed      f03, tree        f04, tree
=============================  ===============  ===============  ===============  ===============
Worst slack                    -15.06 ps        +46.5 ps         -16.36 ps        -11.78 ps
Failing endpoints              1                0                2                1
SLVT share of the cells        17.36%           14.51%           6.94%            6.22%
Cells                          115,497          93,707           118,528          100,509
Cell area                      13,228.6 um2     12,294.7 um2     13,842.1 um2     13,207.5 um2
=============================  ===============  ===============  ===============  ===============

Trial b ended placement at -139.6 ps with 13,245.3 um2, so the region needs
the threshold voltage swap to close the port paths.

The one failing endpoint after the tree is the read enable of tape bank 6,
reached from the port cone at (248, 74) um over about 100 um of wire and
through two hold buffers and the SRAM input delay cell at the pin:

.. code-block:: text

   path to u_tape.g_bank[6].u_bank.u_macro/ren_in slack -11.78
     load_slew388333/A      BUFx12f_ASAP7_75t_SL   247536 73980  arr 1083.5
     hold406330/A           BUFx4_ASAP7_75t_L      218970 144180  arr 1154.5
     hold406331/A           BUFx4_ASAP7_75t_L      218700 144450  arr 1187.4
     sram_hold407530/A      BUFx2_ASAP7_75t_L      218430 144720  arr 1225.5
     u_tape.g_bank[6].u_bank.u_macro/ren_in                      arr 1258.3

The 1,321 SRAM input delay cells lie within 3.6 um of their pins, and 592 of
them are fed by a hold buffer. The clock tree stage added 2,499 hold buffers.

4. Routed layout
=================

The same build was taken to the final layout with ``make fast THREADS=4
CPUS=0-3``, and the sign-off command ran on it with ``--only
slack,electrical -j 2`` (folder ``build/signoff-f04-slack``). Both checks
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 774 s
   PASS  slack        36 of 36 items passed, 776 s
   figures: period_ns=1.052 setup_slack_ns=0.011484 hold_slack_ns=0.008114

The worst setup endpoints at SS are the tape bank read enables and the drain
control behind ``m_tape_tready`` (``u_tape.g_bank[5]`` +11.48 ps, ``g_bank[6]``
+12.80 ps, ``u_tape.u_drain.hold`` +14.02 ps). The table gives the flow's
figures of the stages after the tree.

===================  ============  ============  ===========  ===============
Stage                Worst slack   Hold slack    Cells        Cell area
===================  ============  ============  ===========  ===============
``5_route``          +6.2 ps       +8.9 ps       104,484      13,505.8 um2
``5_2_recover``      +11.1 ps      +8.9 ps       104,594      13,512.3 um2
``6_final``          +11.1 ps      +8.9 ps       104,594      13,512.3 um2
===================  ============  ============  ===========  ===============

The final cell area lies 112.3 um2 over the 13,400 um2 goal. By the classes of
``scripts/area_classes.py`` against A's release layout, the slew and load
repair buffers take 1,492.8 um2 (A: 469.3 um2), because the 100 ps limit less
the 10% margin leaves 90 ps against A's 126 ps. Hold and SRAM delay cells take
511.2 um2 (A: 337.6 um2), and the logic of synthesis 4,548.2 um2 (A: 4,314.3
um2). The recovery stage sized nothing down, because the flow read +6.2 ps
after routing, under the 10 ps that recovery keeps in hand.

5. Not checked
==============

The full sign-off was not run on this layout. The flow's own reading at the tree stage, with SS and FF in one session, was
-2.7 ps, 9 ps better than the single-corner reading of the class report, which
takes the mean clock arrival at SS as sign-off does.
