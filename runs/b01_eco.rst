============================================
b01: stepping B ECO on the A snapshot a1
============================================

1. Run
======

The ECO script ``eco/jtb_b.tcl`` was run on the A snapshot a1 (a ``make
finish`` of the A flow, 97,992 cells and 104,158 placed instances with taps)
with ``A_BUILD`` pointing at that snapshot and the B build folder
``build/eco`` (``make eco eco-equiv eco-gds``). It read the A database and the
A parasitics, timed them under the B constraints, and made five rounds of
edits, each legalized, routed incrementally and extracted again. The script
took about 5 minutes on two threads, and an earlier version of it gave the
same DEF and netlist in two runs. The sign-off figures below come from ``signoff run
signoff/jtb_b.toml --only slack,electrical``, once with the build variable on
the A snapshot (before) and once on the B build (after).

2. Cause
========

Under the B limits the A database fails sign-off on transition and, by a hair,
on hold. The sign-off report of the A snapshot reads:

.. code-block:: text

   fail slew/func/SS: 3941 pins over; worst u_bracket.u_match.match_read[48]$_DFF_P_/SE 0.3779 ns (at most 0.1)
   fail slew/func/TT: 1268 pins over; worst rebuffer140/A 0.2637 ns (at most 0.1)
   fail slew/func/FF: 901 pins over; worst rebuffer140/A 0.2065 ns (at most 0.1)
   fail hold/func/FF: -7.9e-05 ns (at least 0), u_bracket.ev_patch_slot[68]$_DFF_P_/QN to
        u_tape.u_record.g_row[1].stored_ticket[19]$_DFF_P_/D; 1 of 33977 endpoints miss

The transition misses fall into three groups. Most of the pins lie on the
``scan_en`` buffer tree, whose inverters drive 15 to 25 scan enables each and
reach 378 ps at SS. The flow never repairs that tree, because ``scan_en`` is
held by case analysis in both modes and the timer then reports no slew on it.
Sign-off checks the slew of constant nets all the same. Note that 378 ps is
over the A limit of 140 ps as well, so the A database fails its own electrical
check on the same pins. The second group is the SRAM input delay cells: 841 HB
cells drive an SRAM pin of about 5 fF at 100 to 114 ps, because an HB cell
has the drive of an xp67 size. The crossbar and other logic nets give only
about 20 nets near the limit, with wires of 9 to 19 um.

Hold in the flow's own timing reads +4.3 ps at FF with the 10 ps uncertainty.
The worst hold slack of sign-off on the same database is 4.4 ps lower, because
sign-off takes the minimum RC at FF.

3. Fix
======

Transition is mended on every net over 95 ps in the flow's timing, with
``scan_en`` freed from its case analysis for that search. A net is split
before its driver is upsized: an HB cell gets a BUFx2 beside it, which then
drives the wire to the SRAM pin, and any other net gets a BUFx2 halfway to the
far half of its loads. Only short nets whose driver has a stronger size, and
the ECO's own buffers in later rounds, are upsized.

Hold is mended on every endpoint under 8 ps in the flow's timing, which covers
the 4.4 ps by which sign-off reads lower. The fan-in cone of each endpoint, up
to four levels, goes to ``eco/hold_budget.py``, which shares the setup slack of
the cone pins out by the maximum independent set method of *Budget Management
with Applications* (Chen, Bozorgzadeh, Srivastava and Sarrafzadeh, sections
3.1 and 3.4) and puts a delay cell on the pin nearest the capture flop whose
budget covers it. The failing endpoints were nearly all scan inputs fed
straight from the QN of the chain neighbour, so every cone ended within one
level and each delay cell went on the endpoint pin itself. Of the 118
endpoints, 38 lie in ``u_depth`` and ``u_bracket``, whose cells are allowed
only on branches that feed the failing flop alone.

Every cell that the ECO did not add or resize was locked while the new and
resized cells were legalized (at most 3.4 um of displacement). The wires of
the touched nets were removed and those nets were routed again incrementally.
The router left no violation in any round and the antenna check found none.
Of the 533,762 fillers of A, 529,162 went back in their places and the gaps
beside new cells were filled afresh.

The table lists the cells that the ECO added or resized.

==========================================  ========  ===========================
Change                                      Cells     Cell
==========================================  ========  ===========================
Buffers after SRAM input delay cells        1,276     BUFx2
Buffers in the ``scan_en`` tree             178       BUFx2 to BUFx6f
Buffers on logic nets                       19        BUFx2
Hold delay cells                            118       HB1xp67
Inverters and buffers upsized               170       165 in the ``scan_en`` tree
==========================================  ========  ===========================

4. Results
==========

The table compares the A snapshot under the B constraints with the B database.
The sign-off rows come from the two partial sign-off runs. The flow rows come
from the ECO script's own timing (``reports/eco_before.rpt`` and
``reports/eco_after.rpt``), which times the shift mode as the functional
constraints with ``scan_en`` held at 1.

==============================================  ==================  ==================
Figure                                          A under B           B
==============================================  ==================  ==================
Sign-off, setup slack, func SS                  +17.97 ps           +12.83 ps
Sign-off, hold slack, func FF                   -0.08 ps            +1.30 ps
Sign-off, hold endpoints under 0 ps, FF         1                   0
Sign-off, pins over 100 ps, SS (each mode)      3,941               0
Sign-off, pins over 100 ps, TT (each mode)      1,268               0
Sign-off, pins over 100 ps, FF (each mode)      901                 0
Sign-off, slack and electrical checks           FAIL                PASS
Flow, setup slack, func SS                      +16.58 ps           +12.68 ps
Flow, hold slack, FF                            +4.29 ps            +8.02 ps
Flow, nets over 100 ps with ``scan_en`` free    1,110               0
==============================================  ==================  ==================

Setup is still met. The worst path runs from ``m_tape_tready`` to the read
enable of tape bank 0, and it lost 5 ps to the buffer that now follows the
delay cell in front of ``ren_in``. The worst setup endpoints of the sign-off
run on an earlier B database from the same edits (+12.98 ps) were:

.. code-block:: text

   0.012975  u_tape.g_bank[0].u_bank.u_macro/ren_in  m_tape_tready
   0.013260  u_tape.g_bank[1].u_bank.u_macro/ren_in  m_tape_tready
   0.028220  u_tape.u_drain.hold$_DFF_P_/D           m_tape_tready

The worst hold path after the ECO (+1.3 ps) is the scan input
``u_router.g_link[0].g_slot[1].stored[27]$_DFF_P_/SI``, which the flow's
timing reads above 8 ps, so it was not touched.

5. Changes by region
====================

The changes are counted by ``eco/count_changes.py`` from the A and B DEF
files, fillers aside. The regions are those of the floorplan, with a cell in
a macro channel counted with its macros and the router gap taken over the full
core height. An instance that is resized and moved counts once in the last
column. The table gives the counts by region.

===============================  ========  ========  ========  ========
Region                           Added     Resized   Moved     Changed
===============================  ========  ========  ========  ========
West strip                       7         0         0         7
Southwest corner                 1         3         0         4
West half, middle band           56        33        13        89
West half, north and south       561       32        11        593
Middle, router gap               125       63        20        188
East half, middle band           51        20        8         71
East half, north and south       643       13        5         656
East end, north and south        135       2         2         137
East strip                       12        4         3         16
Total                            1,591     170       62        1,761
===============================  ========  ========  ========  ========

The 1,761 changed instances are 1.69% of the 104,158 placed instances of A,
within the limit of 3%. Counted as the sum of added, resized and moved, as the
sign-off goal does, they make 1,823 (1.75%). No instance was removed, and the
moved cells are all resized ones that legalization shifted.

6. Equivalence
==============

The equivalence check of ``make eco-equiv`` compared the B netlist with the A
netlist, registers paired one to one from the first cycle, with ``scan_en``
held at 0 and the clock pulse rule off. It ended with exit 0 and found the
two equivalent register by register, with the 18 macros compared at their pins
and 6,148 instances dropped on each side. The dropped instances are the tap
cells. The same job on a copy of the B netlist with one AND2 changed to an OR2
ended NOT-EQUIVALENT (exit 1).

7. Failed or not checked
========================

- The sign-off checks ``frozen`` and ``equiv`` ended in an error on this
  snapshot: the netlist reader stops because a net and a cell of A are both
  named ``clock_trunk_0``. The A snapshot predates the flow change that names
  the clock trunk nets apart from their buffers. The sign-off figures
  ``cells_added``, ``cells_resized`` and ``cells_moved`` were therefore not
  measured, and the goal on the change share was not judged. The count of
  section 5 and the equivalence check of section 6 are the only evidence for
  them so far.
- The sign-off configuration cannot set ``max_slew_ns`` to 0.100, because the
  included limits file sets it to 0.140 and an included value cannot be
  overridden. The 100 ps limit is applied by the B constraints, which the
  electrical check reads.
- The ECO was run on the snapshot a1 and not on the final A database. The
  script takes the A build folder as ``A_BUILD``, and the figures must be made
  again on the final A.
- Only slack and electrical were run in sign-off. DRC and LVS of the B GDS,
  IR drop, the clock checks and the testbench on the B netlist were not run.
- The hold margin at sign-off is 1.3 ps, on scan input paths where the flow's
  timing and sign-off differ by more than 6 ps.
- The ``scan_en`` tree of A breaks the A transition limit of 140 ps. The ECO
  mends it for B only.
- The sign-off output folders of these runs were overwritten by a later run of
  the ECO, so the report lines above are all that is kept of them.

8. Later A database
===================

The ECO was run once more by ``make signoff`` on a later A database in
``build/jtb`` (104,690 placed instances). Only the flow's own figures and the
equivalence check exist for that run, and sign-off of it was not run here.
Under the B constraints that A read 1,105 pins over 100 ps on 904 nets and
+6.24 ps of hold at FF. Two rounds changed 1,417 instances (1.35%): 1,355 split
buffers, 55 hold delay cells and 7 upsized drivers. The B database read +66.7 ps
of setup, +8.0 ps of hold and no pin over 100 ps, and the equivalence check
ended with exit 0.
