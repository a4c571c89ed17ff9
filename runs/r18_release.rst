=====================================
r18: release run of release 1.2
=====================================

1. Run
======

Run r18 is ``make signoff THREADS=3 CPUS=0-11 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 88fd304 with an empty
build folder, in one make run. It built A from the RTL to its views, ran the
sign-off command and the project's own checks on A, read back the A views, ran
the B ECO with its GDS, its proof against A and its views, and ran the
sign-off command and the own checks on B. It took 1 h 59 min and ended with
exit status 0. The checkout stood beside the locked limits, so the sign-off
command's ``lock`` check ran and passed on both steppings.

Commit 88fd304 holds the flow of run record *r15: standard-cell area of A,
again*, the hold stage of run record *r16: hold of A correlated in the route
stage's view* and the B ECO of run record *b05: B hold chains, budget and target from one-corner timing*, and ``signoff/pending`` holds no row. The final A DEF equals that of
run r15h byte for byte (``cmp``), and ``doc/layout.png`` is drawn from it.
Later commits change only documents, run records, CI and analysis scripts.

2. Verdicts
===========

The last lines of the two sign-off runs read as follows.

.. code-block:: text

   A  PASS  goals        5 of 5 items passed, 0 s
      SIGNOFF PASS jtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B  PASS  goals        6 of 6 items passed, 0 s
      SIGNOFF PASS jtb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both steppings are signed off. The cell area goal reads 12,607 um2 on A and
12,637 um2 on B against at most 12,700 um2. The mutant check of A caught 96.7%
of all mutants and 90.0% of the control mutants by the design's own bench
alone (95.0% with the extra bench). Mutants 27 (``cfg_load``) and 106
(``t_read``) survive, as in runs r11b, r13 and r14, and ``make proofs`` proves
them.

3. Figures
==========

The table gives the main figures of the sign-off reports and of the own
checks, beside release 1.1. Power is an estimate at TT over the workload, with
typical-only SRAM views.

============================  ==================  ==================  ==================
Figure                        A                   B                   A, release 1.1
============================  ==================  ==================  ==================
Setup slack, SS               +24.6 ps            +23.9 ps            +40.0 ps
Hold slack, FF                +8.3 ps (5 ps)      +4.6 ps (10 ps)     +6.3 ps (5 ps)
Power                         127.0 mW            127.0 mW            128.5 mW
IR drop, VSS                  1.19% (8.3 mV)      1.19% (8.3 mV)      1.28% (8.95 mV)
Standard-cell area            12,607.4 um2        12,637.4 um2        13,762.5 um2
Placed cells                  101,518             101,930             92,349
Synthesized cells             69,103                                  65,538
Utilization, own              48.7%               48.8%               51.6%
Clock insertion, SS, own      328.2 ps            328.2 ps            325.3 ps
Clock skew, SS, own           50.6 ps             50.6 ps             41.4 ps
Hold buffer area, own         3.24%               3.24%               2.50%
SLVT share, own               1.0%                1.0%                1.1%
Instance changes                                  0.40% (412)
============================  ==================  ==================  ==================

The own target check passed 16 of 16 targets on each stepping, the scan shift
passed through all 16 chains with 0 wrong bits, the reset-state simulation
passed, and both sets of views read back with PASS. A top with ideal clocks
reads hold through the FF views at -31.1 ps (A) and -36.1 ps (B), so its tree
must allow for the block's insertion delay (*Honesty-JTB Integration Notes*,
section 2). The hold buffer share counts the same 6,283 cells on both
steppings, because the ECO added no hold cell.

4. Hold of A against sign-off
=============================

The A layout was timed with ``scripts/hold_endpoints.tcl`` of commit 577f325,
with FF alone (the view of the hold stage) and with SS and FF together (the
view of the earlier stages), in both modes, and paired with the sign-off
tables of this run by ``scripts/hold_correlation.py``. All 34,848 endpoints
were paired in each mode and view. The table gives the largest flow slack less
sign-off slack at FF over the endpoints under 30 ps, in the functional mode.

==================  ========  =======================  ==============================
Class               Window    FF alone (ps)            SS and FF (ps)
==================  ========  =======================  ==============================
Register D          1,696     +3.55, mean +0.68        +3.55, mean +0.68
Register SI         14,042    +3.25, mean +0.43        +3.25, mean +0.43
SRAM input          577       +5.90, mean +2.11        +5.90, mean +2.11
Output port         0 / 51    none under 30 ps         -16.14, mean -22.76
From an input port  274       +3.96, mean +2.12        +11.12, mean +8.24
==================  ========  =======================  ==============================

The largest difference, +5.90 ps, lies at
``u_bracket.g_bank[2].u_bank.u_ram/wd_in[46]``, which sign-off reads at
+22.37 ps. Over the endpoints under 15 ps the flow read at most 3.21 ps more
than sign-off (an input path), and the least hold slack is +8.28 ps at
sign-off against +10.11 ps in the flow. The 5 ps margin, derived on the
layout of release 1.1, does not cover the SRAM inputs of this layout over the
whole 30 ps window, and this stands as a weakness of the release. The shift
mode gave the same figures but for the input paths (+3.28 ps at FF alone).

5. B ECO
========

The A database, timed with the B constraints one corner a session, showed
+5.65 ps of hold at FF, above the ECO's 5 ps target, and 276 pins over 100 ps
on 252 nets. The ECO split 411 nets in round 1 and one more in round 2, added
412 buffers, no hold cell, and moved and resized no cell of A. 393 of the
buffers stand in the pin channels of the macros. The B netlist was proved
equivalent to the A netlist register by register, and the frozen check passed
6 of 6 items.

6. Release runs
===============

``signoff run --release`` was run once on each stepping, from the same
checkout on the databases of this run, with ``--out`` folders of their own.
The A release run started once the A sign-off had ended, beside the B
sign-off, and the B release run once the make run had ended.

.. code-block:: text

   A  SIGNOFF PASS jtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   B  SIGNOFF PASS jtb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed. Under the release bars the mutant check counts the
design's own bench alone, so control mutant 91 (bit 21 of ``stall_count``
stuck at 0) survives there beside 106, and the control figure reads 90% on
both steppings (run record *m01: surviving mutants of the sign-off draw*
gives why only the extra bench reaches it).

7. Not run
==========

The clock insertion at TT and FF was not measured, as the own check runs at
SS. The hold margin was not derived again from this layout before the run,
and section 4 gives what it shows.
