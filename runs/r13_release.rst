=========================================
r13: release run of release 1.1
=========================================

1. Run
======

Run r13 is ``make signoff THREADS=3 CPUS=8-14 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` from a clean checkout of commit c4ea9d4 with an empty
build folder. It built A from the RTL to its views, ran the sign-off command on
A and the project's own checks of A, read back the A views, and ran the B ECO
with its GDS, its proof against A and its views. To land in time, the B
sign-off and the own checks of B were not left to that make run, which runs
its steps one after the other. They were run from the same checkout on the
same A database with the same make targets (``make eco eco-gds eco-equiv
views-b signoff-b check-targets check-scan check-xprop check-views`` with
``ECO_BUILD=build/eco2``, the ECO at the same thread count). The make run then
built its own B database in ``build/eco``, which is identical to
``build/eco2``: ``cmp`` found the two final DEFs equal. It was stopped as it began the B sign-off.

The A layout is byte for byte the layout of run r12b (the same final DEF).
The sign-off command found no lock of the limits beside the clean checkout, so
its ``lock`` check was not applicable there. ``signoff lock`` in the working
tree passed (0 of 67 locked files missing or changed).

2. Verdicts
===========

The last lines of the two sign-off runs read as follows.

.. code-block:: text

   A  fail cell_area_um2: 13763 (at most 12700) [open: ...]
      SIGNOFF OPEN jtb (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   B  fail hold/shift/FF: -0.000133 ns (at least 0), m_patch_tready to u_tape.u_record.stat_record$_SDFF_PP0_/D; 1 of 34301 endpoints miss
      SIGNOFF FAIL jtb_b (not signed off): 26 passed; failed: slack; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

A is open on the cell area goal of release 1.1 alone, which stands in
signoff/pending, and every other check passed. B fails ``slack`` on one hold
endpoint of the shift mode at FF, by 0.13 ps, beside the open cell area goal,
and every other check passed. The path runs from the input ``m_patch_tready``
through its port buffer, an AND3 and one HB1 cell of the routed repair of A
to ``u_tape.u_record.stat_record``. Timed alone at FF with the B shift
constraints it reads -2.3 ps in the router, but the ECO, which times SS and FF
in one session, kept it above its 8 ps target and gave it no cell. The port's
input delay refers to the clock pin of a register, and with both corners
loaded that reference latency takes the slow value, which delays the input
at FF. This is the trap of several corners in one session that the ECO
already avoided for register paths. The fix, timing the hold of port paths
with one corner loaded, was not made before landing, and the miss stands in
signoff/pending. The functional mode at FF read +0.26 ps. The mutant check of A caught 96.7%
of all mutants and 90.0% of the control mutants by the design's own bench
alone (95.0% with the extra bench). Mutants 27 (``cfg_load``) and 106
(``t_read``) survive, as in release 1.0, and ``make proofs`` proves them.

3. Figures
==========

The table gives the main figures of the sign-off reports and of the own
checks. Power is an estimate at TT over the workload, with typical-only SRAM
views.

============================  ==================  ==================
Figure                        A                   B
============================  ==================  ==================
Setup slack, SS               +40.0 ps            +39.1 ps
Hold slack, FF                +6.3 ps (5 ps)      -0.1 ps (10 ps)
Power                         128.5 mW            128.6 mW
IR drop                       1.28% (8.9 mV)      1.28% (9.0 mV)
Standard-cell area            13,762.5 um2        13,874.9 um2
Placed cells                  92,349              93,912
Utilization, own              51.6%               51.9%
Clock insertion, SS, own      325.3 ps            325.5 ps
Clock skew, SS, own           41.4 ps             41.5 ps
Hold buffer area, own         2.50%               2.52%
SLVT share, own               1.1%                1.1%
Instance changes                                  1.66%
============================  ==================  ==================

The own target check passed 16 of 16 targets on each stepping, the scan shift
passed through all 16 chains with 0 wrong bits, the reset-state simulation
passed, and both sets of views read back with PASS. A top with ideal clocks
reads hold through the FF views at -38.6 ps (A) and -43.5 ps (B), so its tree
must allow for the block's insertion delay (*Honesty-JTB Integration Notes*,
section 2).

4. B ECO
========

The A database, timed with the B constraints, showed +3.8 ps of hold at FF
and 1,157 pins over 100 ps on 778 nets. The ECO added 1,442 buffers for
transition and 121 hold cells in two rounds, moved and resized no cell of A,
and ended at +8.0 ps of hold and +31.1 ps of setup by its own timing. The B
netlist was proved equivalent to the A netlist register by register.

5. Release runs
===============

``signoff run --release`` was started once on each stepping, on the databases
of this run, beside the B sign-off. The release bars allow no open item, so
neither can pass while the cell area goal is open. The A run ended as below,
and the B run had not ended when this record was written.

.. code-block:: text

   A  SIGNOFF FAIL jtb (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   B  started on the r13 databases at 19:07, no verdict before landing
