==============================================
f03: tape ready cone beside its pin
==============================================

1. Cause
========

After run f02 every failing endpoint is still behind the input
``m_tape_tready``, whose pin stands at (278.7, 74.5) um on the east edge. Its
fan-out drives the drain control of ``u_tape.u_drain`` (``hold``,
``end_used``, ``end_head``, ``drain_row``, the counter and row registers of
the clock gates ``clockgate$_45`` to ``clockgate$_48``) and the read enables
of the tape banks. Placement left the drain control at about x = 121 um,
next to the end FIFO whose records it reads, so the port wire crossed 157 um
of the 367 ps that the 650 ps budget leaves. The depth loop, the stack
forwarding and the tape crossbars had no failing endpoint in run f01, so the
depth prefix, forwarding and crossbar regions of the plan were not built.

2. Fix
======

Global placement can now hold the fan-out cone of named input ports in one
inclusive region, ``port_cone``. The cone runs from the port through the logic
cells it drives up to the first scan flops and clock gates, which join the
region (48 levels at most). The region is sized from the cells' area at twice
the placement density, as the end FIFO and lane decode regions are. It stands
20 um inside the core's east edge, clear of the 15 um east strip, at the mean
height of the ports' pins. A names no port, and the grade names
``m_tape_tready`` and ``m_patch_tready``. The register side of the cone then
carries the long wire, with the whole period.

.. code-block:: text

   build/jtb_fast/logs/global_place.log
   port cone: 260 cells, 43 um2, region 11.8 um square at (244.7, 68.8)

3. Results
==========

Run f03 is commit 6f187ba built with ``make fast-cts THREADS=4 CPUS=0-3``.
The table compares it with run f02a. Slacks, counts and shares come from
``make fast-endpoints`` at SS, cell area from ``reports/*.metrics``.

=============================  ===============  ===============  ===============  ===============
Figure                         f02a, placed     f03, placed      f02a, tree       f03, tree
=============================  ===============  ===============  ===============  ===============
Worst slack                    -4.54 ps         -15.06 ps        -28.84 ps        -16.36 ps
Failing endpoints              1                1                9                2
Clock-gate enables from ports  0                0                2, -7.06 ps      0
Other, from ports              1                0                7                2
Register classes               0                1                0                0
SLVT share of the cells        33.85%           17.36%           9.11%            6.94%
Cell area                      13,144.4 um2     13,228.6 um2     13,821.7 um2     13,842.1 um2
=============================  ===============  ===============  ===============  ===============

After the tree the port cone fails at two tape bank read enables only
(``u_tape.g_bank[7]`` at -16.36 ps and ``g_bank[6]`` at -11.03 ps), and the
clock-gate enables meet timing, because the gates stand in the region with
their enable logic. At placement the one failing endpoint is the register
path from ``u_tape.u_drain.end_head[5]`` to ``u_tape.u_drain.hold``, which
the clock tree stage repairs.

Placement repair inserted 37,231 buffers, 35,204 of them in one buffering pass
that cost 5.5% of cell area for 22 ps (``logs/place.log``), and the cell area
after the tree stays 440 um2 over the goal. Run f04 takes that pass out.

4. Not checked
==============

The layout was not routed. The paths from the drain control to the end FIFO
and the crossbar grow longer with the move, and met timing here, but their
slack was not read by class.
