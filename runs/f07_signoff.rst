=====================================
f07: sign-off of the fast grade
=====================================

1. Run
======

Run f07 is commit 6df8e5d built with ``make fast THREADS=2 CPUS=0-1`` in
``build/jtb_fast``. It repeats the layout of run f05 up to the recovery stage,
figure for figure, and its hold stage moves ``load_slew382297`` out of the end
FIFO region (run f06):

.. code-block:: text

   build/jtb_fast/logs/hold.log
   repair: 2 nets routed again
   hold: load_slew382297 moved out of a foreign region to (116.424, 47.520)

The sign-off command then ran on it alone:

.. code-block:: text

   taskset -c 0-3 signoff run signoff/jtb_fast.toml -j 2 -D build=build/jtb_fast --out build/signoff-fast

The hand-off views were written with ``make views-fast THREADS=1 CPUS=3`` and
the own checks ran with ``make checks-fast CPUS=3``, both while the sign-off
command ran.

2. Layout
=========

The table gives the flow's figures of the final layout beside those of A's
release layout (run r25).

=============================  ================  ================
Figure                         A, r25            Fast grade, f07
=============================  ================  ================
Clock period                   1176 ps           1052 ps
Worst setup slack (flow)       +15.7 ps          +7.2 ps
Worst hold slack (flow)        +11.7 ps          +8.9 ps
Cells                          101,232           102,989
Cell area                      12,627.7 um2      13,215.7 um2
Utilization                    48.7%             50.2%
Spare clusters, cells          79, 711           84, 756
=============================  ================  ================

3. Own checks
=============

``make checks-fast`` passed every check. Its first run failed the scan and
reset-state simulations, because the cell models held SLVT copies of the
buffers alone and the grade uses SLVT flops, clock gates and logic. The
models now cover the groups that ``CHECK_SLVT_GROUPS`` names (commit a147c39).
The targets report reads:

.. code-block:: text

   slvt share                 pass   6.4 % of 102989 cells (lvt 93.6 %, rvt 0.0 %)   at most 32 %
   hold buffer area           pass   4.58 % (9051 cells, 604.7 of 13215.7 um2)       under 10 %
   clock insertion clk        pass   338.5 ps (min 284.5, mean 310.6, 16030 pins)    at most 350 ps
   clock skew clk             pass   54.1 ps                                         at most 80 ps
   max transition             pass   100.0 ps (written_jtb_fast_func.sdc)            <= 100 ps
   check_targets: PASS (0 of 16 targets missed or unread)

The scan shift and reset-state benches passed on the final netlist
(``SCAN PASS``, ``XPROP PASS``), the spare check passed with 84 clusters of
52.66 um2 and a farthest cell 21.67 um from its cluster, and both view checks
passed. The read-back of the views through the FF model shows -34.66 ps of
hold at an ideal-clock top, where the views of A read -23.98 ps, so a top
must build its tree to them as for A.

The two clusters named for the east end stand on the nearest free rows, and
the spare check counts them under the east half's middle band. The macros,
their halos and pin channels leave no row inside the region that the check
calls the east end, north and south, so that region still holds none.
