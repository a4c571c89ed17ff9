=========================================
r14: release run of release 1.1
=========================================

1. Run
======

Run r14 is ``make signoff THREADS=3 CPUS=8-14 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 4d2aaa4 with an empty
build folder, in one make run. It built A from the RTL to its views, ran the
sign-off command and the project's own checks on A, read back the A views, ran
the B ECO with its GDS, its proof against A and its views, and ran the
sign-off command and the own checks on B. It took 3 h 7 min, slowed by the two release runs beside it from start to
end. The checkout stood beside the locked limits, so the sign-off command's
``lock`` check ran and passed on both steppings.

Since run r13 (commit c4ea9d4) the ECO times each corner in a session of its
own (run record *b04: stepping B hold timed one corner at a time*), the B hold
row left the pending list, and documents changed. The flow scripts of A did
not change. The A layout has the same cell area, cell count and sign-off
figures as that of run r13, and ``make picture`` on its final DEF drew
``doc/layout.png`` byte for byte as committed from run r13. The final DEFs of
A and B equal those of the working-tree build of run b04 (``cmp``).

2. Verdicts
===========

The last lines of the two sign-off runs read as follows.

.. code-block:: text

   A  fail cell_area_um2: 13763 (at most 12700) [open: ...]
      SIGNOFF OPEN jtb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B  fail cell_area_um2: 13876 (at most 12700) [open: ...]
      SIGNOFF OPEN jtb_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

A is open on the cell area goal of release 1.1 alone, which stands in
signoff/pending, and every other check passed. B is open on the cell area goal alone, and every other check passed,
``slack`` among them with +7.2 ps of hold at FF. The mutant check
of A caught 96.7% of all mutants and 90.0% of the control mutants by the
design's own bench alone. Mutants 27 (``cfg_load``) and 106 (``t_read``)
survive, as in runs r11b and r13, and ``make proofs`` proves them.

3. Figures
==========

The table gives the main figures of the sign-off reports and of the own
checks. Power is an estimate at TT over the workload, with typical-only SRAM
views.

============================  ==================  ==================
Figure                        A                   B
============================  ==================  ==================
Setup slack, SS               +40.0 ps            +40.6 ps
Hold slack, FF                +6.3 ps (5 ps)      +7.2 ps (10 ps)
Power                         128.5 mW            128.6 mW
IR drop, VSS                  1.28% (8.95 mV)     1.28% (8.97 mV)
Standard-cell area            13,762.5 um2        13,875.6 um2
Placed cells                  92,349              93,923
Utilization, own              51.6%               51.9%
Clock insertion, SS, own      325.3 ps            325.6 ps
Clock skew, SS, own           41.4 ps             41.6 ps
Hold buffer area, own         2.50%               2.53%
SLVT share, own               1.1%                1.1%
Instance changes                                  1.68% (1,574)
============================  ==================  ==================

The own target check passed 16 of 16 targets on each stepping, the scan shift
passed through all 16 chains with 0 wrong bits, the reset-state simulation
passed, and both sets of views read back with PASS. A top with ideal clocks
reads hold through the FF views at -38.6 ps (A) and -43.5 ps (B), so its tree
must allow for the block's insertion delay (*Honesty-JTB Integration Notes*,
section 2). The worst B hold path at FF is now a scan path inside
``u_tape.u_drain``, no longer the port path that missed in run r13.

4. B ECO
========

The A database, timed with the B constraints one corner a session, showed
-2.35 ps of hold at FF (a port path from ``m_patch_tready``) and 1,157 pins
over 100 ps on 778 nets. The ECO added 1,443 buffers for transition and 131
hold cells (122 HB1 cells and 9 buffers) in two rounds, moved and resized no
cell of A, and ended at +8.02 ps of hold at FF and +39.35 ps of setup at SS by
its single-corner sessions. The B netlist was proved equivalent to the A
netlist register by register.

5. Release runs
===============

``signoff run --release`` was run once on each stepping, from the same
checkout on the databases of this run, beside the make run (``-j 3``, with
``--out`` folders of their own). The release bars allow no open item, so
neither can pass while the cell area goal is open.

.. code-block:: text

   A  fail cell_area_um2: 13763 (at most 12700) [open: ...]
      SIGNOFF FAIL jtb (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   B  fail cell_area_um2: 13876 (at most 12700) [open: ...]
      SIGNOFF FAIL jtb_b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The A release run started once the A views existed and ended before the B
ECO; the B release run started once the B database existed. Each passed every
check but the cell area goal, which the release bars count as failed.
