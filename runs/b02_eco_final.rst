==========================================
b02: stepping B ECO on the final A layout
==========================================

1. Run
======

``eco/jtb_b.tcl`` ran on the final A layout of run r08b (``build/jtb``, commit
03c1889 for the flow, 590ea30 for the script) into ``build/eco``, on two
threads. It took two rounds of edits and found nothing left in the third. The
router left 3 violations after the first round's incremental routing and none
after the second. The antenna check found none.

2. Cause
========

The final A layout already meets the A transition limit everywhere, since the
A flow now repairs the ``scan_en`` tree (run r06). Under the B constraints the
ECO script's own timing of A, with A's parasitics, reads:

.. code-block:: text

   A database under the B constraints, A parasitics
   func   SS  setup    66.68 ps   hold    25.92 ps
   func   FF  setup   254.69 ps   hold     6.24 ps
   pins over 100 ps transition: 1105 on 904 nets

Most of the pins over 100 ps are SRAM inputs driven by their HB delay cells.
No hold endpoint misses under the 10 ps uncertainty, but 55 endpoints lie below
the script's 8 ps target, which keeps room for the lower reading of sign-off
at FF with minimum RC (run record b01).

3. Fix
======

The script split 1,355 nets before upsizing any driver (a BUFx2 after each HB
cell that drives an SRAM pin, or halfway to the far loads), upsized 7 drivers,
and put one delay cell on each of the 55 hold endpoints, on the pin that the
setup budget of its fan-in cone allows (*Budget Management with Applications*,
sections 3.1 and 3.4). Unchanged cells were locked during legalization.

4. Results
==========

The table compares A under the B constraints with B, from the script's own
timing (``reports/eco_before.rpt`` and ``reports/eco_after.rpt``).

==============================  ==============  ==============
Figure                          A under B       B
==============================  ==============  ==============
Setup, func SS                  +66.68 ps       +66.67 ps
Hold, func FF                   +6.24 ps        +8.00 ps
Hold, scan_en 1, FF             +6.24 ps        +8.00 ps
Pins over 100 ps                1,105           0
Changed instances               0               1,417 (1.35%)
==============================  ==============  ==============

The changes by region are in *Honesty-JTB Specification and Plan*, section
10.4. ``make eco-equiv`` proved the B netlist equal to the A netlist, registers
paired one to one with ``scan_en`` at 0 and the 18 macros compared at their
pins (exit 0).

The own checks on B (``check-targets``, ``check-scan``, ``check-xprop``) pass:
final utilization 52.6%, SLVT 1.0%, hold buffers 2.93% of cell area, latest
clock pin 333.6 ps with 38.7 ps of skew (the tree is frozen), all 16 chains
shift with no wrong bit, and no control output is unknown after reset.
