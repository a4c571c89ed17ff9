============================================
r10: first closure runs of the rewritten RTL
============================================

1. Runs
=======

Each closure run is ``make signoff THREADS=8 CPUS=0-7`` in a fresh clone with
an empty build folder. The first two ran on the rewritten RTL of r09 and found
four faults. Six scratch runs (r10a to r10f in ``runs.csv``) then took the
layout stages again from the placement of the second run, each stage run by
hand with eight threads, to judge the fixes before the next closure run.

=======  ========  ==========================================================
Run      Commit    End
=======  ========  ==========================================================
first    e3be9ae   A sign-off killed for memory after 251 s (``grid`` was the
                   last check to pass); the ECO stopped at its placement check
second   22fdd79   A: SIGNOFF FAIL, 26 passed, ``electrical`` and ``goals``
                   failed; B stopped by hand during its sign-off run
=======  ========  ==========================================================

2. Faults and fixes
===================

2.1 Memory of the whole run
---------------------------

The first run's sign-off ran at eight jobs. The kernel killed its main process
(12.6 GB resident) when the run held 25.5 GB beside other work on the machine.
``make signoff`` now runs the command at four jobs (``SIGNOFF_JOBS``). The
second run peaked at 22.1 GB, and its ``rtl`` check passed in the whole run
(6 of 6 items, 16,402 registers), where the freeze RTL had needed 45 GB for it
alone (r09).

2.2 ECO placement check
-----------------------

The placement check of the ECO found one overlap, of the inverter
``rebuffer27911`` (INVx2) with the scan flop
``u_bracket.ev_lane_index_upper[105]`` (SDFHx2).

The transition repair had upsized a scan flop from SDFHx1 to SDFHx2, and the
legalizer on the routed layout left it on its neighbour, also when run a
second time with three times the reach. A register is now never upsized: its
net is split by a buffer as for other drivers without a stronger size. The ECO
then ended with 0 pins over 100 ps and hold +7.1 ps at FF.

2.3 Slew of the descriptor ports in the shift mode
--------------------------------------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail slew/shift/SS: 54 pins over; worst m_desc1_data[19] 0.198 ns (at most 0.14)

The functional mode loads the descriptor ports with 4 fF and the shift mode
every output with 10 fF. Hold repair in the shift case had put delay cells on
the descriptor outputs (``hold39299`` and 18 more), and the flow sized them for
4 fF. Every repair step of the flow and the ECO now sets the shift mode's
10 fF on all outputs.

2.4 Outline
-----------

.. code-block:: text

   FAIL  goals        3 of 4 items passed
         fail die_area_um2/min: 41504 (at least 41530)

The floorplan sized the core from the cell area, and the rewritten RTL has
fewer cells, so the die came out 278.478 um wide instead of the 278.694 um of
the freeze. The floorplan now builds the frozen core of 5,081 sites by 536
rows and only reports the size that the area rule gives.

2.5 SRAM clock pins
-------------------

The shift port loads moved the placement, and the SRAM clock pins of the
northeast macros then arrived late. The table gives the own clock check of
each scratch run (SS with derates, routed and extracted) and its flow timing.

=======  =================================================  =========  ======  =========
Run      Change                                             Latest     Skew    Setup WNS
                                                            pin (ps)   (ps)    (ps)
=======  =================================================  =========  ======  =========
second   SRAM buffer a third of the way to the pin          343.3      50.3    +26.5
r10b     and the shift port loads                           slew 147   n/a     +15.1
                                                            ps at 8
                                                            SRAM
                                                            buffers
r10c     buffer back beside its leaf                        370.4      77.4    +10.4
r10d     and wide M6 and M7 rule on the SRAM clock nets     354.1      60.6    +8.8
r10e     and 15 um of distance per buffer already on a net  343.8      48.1    +9.5
r10f     and the frozen outline (with RVT fill)             333.1      40.5    +27.1
=======  =================================================  =========  ======  =========

The cause was that all ten clock pins of the northeast tape banks and the low
patch queue hung on one leaf-level net, whose load slowed every one of them,
and each drove up to 58 um of minimum-width wire. With the buffer a third of
the way to the pin, those eight wires joined that leaf-level net instead, and
its slew reached 147 ps. The fix keeps every SRAM buffer beside its leaf,
routes the SRAM clock nets wide on M6 and M7, and counts each buffer already
on a leaf-level net as 15 um more distance, so that the pins spread over
several nets. The frozen outline needed the RVT fillers, which fill had lacked
beside the clock gates (``No fillers found for RVTN``).

Run r10f is the flow of commit b086635 from synthesis on, with the RVT fillers
given to its fill stage by hand. In r10f both modes show no slew or
capacitance miss at SS in the timer of the flow, 0 DRC markers after detailed
routing, and every own target passes.

3. Not checked
==============

The scratch runs were not judged by the sign-off command. The closure run of
b086635 (r11) is.
