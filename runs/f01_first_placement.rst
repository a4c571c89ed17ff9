=====================================================
f01: first placement of the fast grade at 1052 ps
=====================================================

1. Run
======

The fast grade was built from RTL to the clock tree stage with ``make
fast-cts THREADS=4 CPUS=0-3`` at commit e85b63b, under ``build/jtb_fast``. It
takes A's scripts and settings unchanged but for the grade's constraints
(period 1052 ps, hold uncertainty 10 ps, transition limit 100 ps, port budgets
of 421 ps on the index stream and 475 ps on the descriptor links). SLVT stays
barred outside the clock tree, as in A. Synthesis ran against the grade's
functional constraints and reported 71,489 cells, 8 ps short of 1052 ps by
its own estimate (A: 69,121 cells at 1176 ps).

The failing setup endpoints were counted by ``make fast-endpoints`` on
``3_place.odb`` (estimated wires, ideal clocks) and on ``4_cts.odb``
(propagated clocks). The report puts an endpoint in the class of the first
pattern that matches its register (``u_depth``, ``u_bracket``, ``u_tape``)
where the path starts at a register, counts a clock-gate enable whose path
starts at an input port apart, and counts every other path from a port as
other.

2. Failing endpoints
====================

The table gives the failing endpoints by class at both stages.

==================================  ==============  ==============
Class                               Placement       Clock tree
==================================  ==============  ==============
Depth loop (``u_depth``)            0               0
Stack forwarding (``u_bracket``)    0               0
Tape crossbars (``u_tape``)         1, -0.07 ps     0
Clock-gate enables from ports       0               6, -77.10 ps
Other, all from ports               14, -103.07 ps  22, -101.34 ps
Worst slack                         -103.07 ps      -105.66 ps
Total negative slack                -306.4 ps       -935.2 ps
==================================  ==============  ==============

Every failing endpoint but one lies behind the input ``m_tape_tready`` (one
clock gate of the clock tree stage is behind ``m_patch_tready``). The
register paths of the depth loop, the stack forwarding and the tape crossbars
meet 1052 ps at both stages. The worst path at placement runs 16 logic levels
from the port to ``u_tape.u_drain.hold``:

.. code-block:: text

   build/jtb_fast/reports/3_place_paths.rpt
                        650.00  650.00 v input external delay
     1   12.66   45.15   22.57  672.57 v m_tape_tready (in)
     ...
                 26.92    0.06 1088.75 ^ u_tape.u_drain.hold$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                985.69   data required time
                               -103.07   slack (VIOLATED)

The 650 ps budget of the tape ready input leaves 367 ps of the period before
the setup uncertainty. On the clock tree database the port pin stands at
(278.7, 74.5) um, and the drain control that it feeds at about (121, 78) um,
157 um west. The wire to the first logic cell of the drain takes about 140
ps of the path, which reaches ``u_tape.u_drain.hold`` at 1368.5 ps.

The clock gates ``clockgate$_45`` to ``clockgate$_48`` each gate six drain
counter and row registers (``m_count``, ``t_count``, ``m_row``, ``t_row``
with ``m_last`` and ``t_last``). The tree builder put them on leaf nets whose
clock arrives at about 252 ps at SS, against 312 ps at the reference register
of the port budgets, and the ICG cells take 89 ps of enable setup, so their
enables fail by up to 77 ps.

3. Cell area
============

The cell area was 12,435.1 um2 at placement and 13,907.1 um2 at the clock tree
stage, against 12,099.1 and 12,651.0 um2 in A (release build of run r25). The
clock tree stage's setup repair, far from the target, inserted 29,685 buffers
and resized 35,648 cells, and the 10 ps hold uncertainty took 2,195 hold
buffers besides the 1,321 SRAM input delay cells (A: 1,710).

4. Levers chosen
================

Since the failing paths are the tape ready input cones alone, SLVT goes first
on them (run f02), and the placement step moves those cones to their pin
(run f03) in place of the depth and forwarding regions, which have nothing to
gain. The clock gates are looked at again once their enables are short.

5. Not checked
==============

The layout was not routed. Hold was not read by class.
