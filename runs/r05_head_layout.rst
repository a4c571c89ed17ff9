=====================================
r05: layout of commit b7ff292
=====================================

1. Run
======

Commit b7ff292 was exported whole and taken from synthesis to the hand-off
views with ``make``, on the RTL of that commit and with the scan order of r04.
Rows r05 of ``runs.csv`` hold its figures. The whole flow took 168 s of wall
time (synth 11, floorplan 2, global 9, place 9, cts 24, route 40, finish 62,
views 12).

Synthesis gave 71,773 cells and 16,402 registers, 17,261.0 um2 with the macros,
and estimated the clock of 1,176 ps met with 35 ps to spare.

The core came out at 269.57 x 142.56 um. After routing the design held 97,992
cells (4,424 hold buffers and 1,315 SRAM input delay cells among them) and
filled 54.3% of the core, with no router violation.

2. Timing
=========

The table gives the figures of each stage, as in r01.

===========  ========  ========  =============  ========
Stage        WNS (ps)  TNS (ps)  Hold WNS (ps)   Cells
===========  ========  ========  =============  ========
3_1_global   -203.0    -870.9    +5.4           89,079
3_place      +33.1     0         +25.1          91,147
4_cts        +4.1      0         +9.9           95,927
5_route      +17.1     0         +9.3           97,992
6_final      +16.6     0         +9.3           97,992
===========  ========  ========  =============  ========

The latest path at placement starts at the input ``m_tape_tready``, which
carries 650 ps of port budget, and runs through 17 cells of the drain control to
``u_tape.u_drain.hold``:

.. code-block:: text

   u_tape.u_drain.hold$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1110.81 1077.66   33.15 (MET)
   u_tape.u_drain.end_head[5]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1109.89 1039.44   70.46 (MET)
   u_tape.u_record.row_ready[8]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1111.40 1037.32   74.08 (MET)

``rtl/jtb_tape_drain.sv`` uses the ready in ``or_load`` and ``accept`` without a
register in front. The next paths are the drain's end FIFO, the record rows and
the read enables of the tape banks.

The tree builder put the core tree between 330.8 and 349.4 ps at SS with
18.6 ps of skew; after extraction the mean clock arrival at SS is 333.6 ps.

3. Not checked
==============

The equivalence check of the netlist after global placement had not finished
after 600 s of its 1,800 s budget when this record was written. The reference
holds unknown values from reads past the end of the row arrays in
``rtl/jtb_tape_record.sv`` (lines 136 to 148), which the netlist must match
for any value. Sign-off was not run on this commit.
