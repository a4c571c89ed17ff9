====================================================
k01: the flow correlated with sign-off
====================================================

1. Runs
=======

The router's extraction reads more wire capacitance than the extraction of the
sign-off command, so the routed repair sessions and the B and C ECOs now time
on sign-off's extraction, run in OpenROAD as sign-off runs it
(``flow/extract.tcl``). The runs below compare the two extractions, pair the
flow's timing with sign-off on the same parasitics, derive the margins from
the residual, and measure the SRAM check derate. Every layout was built with
``THREADS=3`` unless noted.

=======  ========  ===================================================================
Run      Commit    What ran
=======  ========  ===================================================================
k01r     37b5e11   the A and B databases of release 1.4 as rebuilt in run r28, paired
                   on sign-off's parasitics, and ``make pair-extraction`` on both
k01a     0f64aad   the first correlated A, its B at c2b9187, and sign-off timing of
                   both; A repeated at ``THREADS=2`` (k01b)
k02      cd7c365   A placed at 0.60 and at 0.64 density (``place_density``), each with
                   its B, and ``signoff run --only parasitics,slack,electrical`` on all
                   four
k03      c332f0f   the candidate A with the derived margins, its B with the targets of
                   commit 02a6af0, their whole sign-off runs, and the C ECO on that B
k04      76ba642   the fast grade and its spread layout ``fifo_east`` (commit 52645f1
                   with the finish stage of 76ba642), each with
                   ``signoff run --only parasitics,slack,electrical``
=======  ========  ===================================================================

The A of k01a came out byte for byte the same at two and three threads, so
thread count is no perturbation and k01b adds no database. Its A also had two
open nets, which sign-off's LVS check found: the hold repair had stripped
their wires with their pins as before, and the pass did not route them again.
Commits afa6c02, 0e80cfc and cd7c365 mend that, and the pass now stops on any
routed net without wires. The timing of k01a is still a valid pairing, since
both sides read the same parasitics.

2. Extraction
=============

``make pair-extraction`` on the release 1.4 databases gives the ratio of the
router's extraction to sign-off's, net by net, over the nets of at least
0.05 fF:

===========  ==========  ==============  ===========  ===============
Database     Nets        Capacitance     Capacitance  Resistance
                         median          p10 / p90    median
===========  ==========  ==============  ===========  ===============
A, all       88,854      1.123           1.051/1.277  0.982
A, SRAM in   1,910       1.122           1.025/1.245  0.982
B, all       90,330      1.124           1.051/1.277  0.982
B, SRAM in   1,910       1.100           1.017/1.215  0.982
===========  ==========  ==============  ===========  ===============

The SPEF of ``flow/extract.tcl`` on the r28 A equals sign-off's byte for byte
but for its header, and ``make pair`` checks that equality on every new
layout before it pairs.

3. Residuals
============

``make pair`` times every endpoint at FF in both modes as the hold stage
does, on the layout's final SPEF, and pairs it with sign-off's slack check of
the same layout. For B, ``make eco-hold-gap`` pairs the ECO's own FF corner
session in the same way. The table gives the largest residual, flow less
sign-off, over the endpoints under 20 and under 30 ps, and the largest
transition residual at the pins that sign-off lists.

==============  ==========  ==========  =================================  ===============
Database        Under       Under       Endpoint of the largest            Transition
                20 ps       30 ps                                          residual
==============  ==========  ==========  =================================  ===============
A, r28          +0.34 ps    +0.34 ps    input path, ``ctrl_drain_level``   +0.03 ps
A, k01a         +0.11 ps    +0.24 ps    register D, ``slot_upper[25]``     +0.04 ps
A, k02 d=0.60   +0.06 ps    +0.11 ps    register D                         +0.10 ps
A, k02 d=0.64   +1.35 ps    +1.36 ps    input path, ``u_reg_reset_sync``   -0.70 ps
B, r28          +0.34 ps    +0.34 ps    register D, ``ctrl_drain_level``   -0.48 ps
B, k01a         +0.25 ps    +0.25 ps    register D, ``slot_upper[25]``     -0.01 ps
B, k02 d=0.60   +0.07 ps    +0.11 ps    register D                         +0.01 ps
B, k02 d=0.64   +1.36 ps    +1.36 ps    register, ``u_reg_reset_sync``     -0.05 ps
A, k03          +0.11 ps    +0.24 ps    register D, ``slot_upper[25]``     -0.77 ps
B, k03          +0.25 ps    +0.25 ps    register D, ``slot_upper[25]``     --
Grade, k04      +6.42 ps    +6.72 ps    input path, ``u_in.skid_data``     +0.03 ps
Grade, k04 fe   +3.46 ps    +3.46 ps    input path, ``ren_in``             +0.05 ps
==============  ==========  ==========  =================================  ===============

The grade is apart. Its paths from input ports read 2.9 to 6.2 ps higher in
the flow on average, and its output ports 14 to 23 ps lower, while its
registers agree within 0.14 ps. The flow's FF session takes a reference
arrival for the grade's port delays that differs from sign-off's by several
picoseconds. The cause was not found in this work. Sign-off read the grade's
worst hold at +4.55 ps and +3.20 ps on the two grade layouts, so hold is met,
but the grade's 2.5 ps margin does not cover these paths, and by the rule of
section 4 its margin would be 8 ps. The grade was not rebuilt with it.

On A and B the largest residuals stand on paths of the register port inputs, whose
input delays refer to the mean clock arrival, which the two timers take
slightly apart. Under 15 ps the largest residual of every database was
+0.05 ps or less on A and +0.11 ps on B. A positive transition residual
means sign-off reads higher; the largest, 0.70 ps, is one where the flow
reads higher.

4. Margins
==========

Each margin is the largest residual of its configuration, over the endpoints
under 30 ps of every database, and a stated allowance: 1 ps of hold, rounded
up to 0.5 ps, and 2% of the transition limit, rounded up to 1%.

=================================  ============  ============  ==================
Margin                             Release 1.4   Derived       Residual behind it
=================================  ============  ============  ==================
A hold, passes on sign-off RC      6 ps          2.5 ps        1.36 ps
A transition                       10%           3%            0.5%
B hold target                      7 ps          2.5 ps        1.36 ps
B transition target                95 ps         97 ps         0.48%
=================================  ============  ============  ==================

A first build with 1.5 ps on A and B, from the residual of the release 1.4
databases alone, was superseded once the k02 layouts showed 1.36 ps. The
router's own passes inside the routed stages still read the router's
extraction and keep the margins of release 1.4, because their hold reading
stands up to 7.4 ps above sign-off at SRAM inputs. Setting them to the new
margins made the route stage place fewer hold buffers, after which recovery
was taken back whole and A ended 129 um2 larger (commit 85d97f0).

5. SRAM check arcs
==================

The SRAM views are typical only, and the cell derate of 10% reaches their
delays but not their setup and hold checks. The constraints now raise both
checks by the same 10%, from 50 to 55 ps. ``make sram-checks`` reads the worst
setup at SS and hold at FF of the SRAM inputs with the derate and with it set
back to 1:

==============  ====================  ====================
Layout          Setup at SS           Hold at FF
==============  ====================  ====================
A, r28          +38.92 (+43.92) ps    +16.79 (+21.79) ps
B, r28          +35.58 (+40.58) ps    +14.31 (+19.31) ps
C, r28          +35.58 (+40.58) ps    +14.31 (+19.31) ps
A, k02 d=0.60   +48.82 (+53.82) ps    +18.83 (+23.83) ps
B, k02 d=0.60   +48.52 (+53.52) ps    +14.89 (+19.89) ps
A, k02 d=0.64   +60.25 (+65.25) ps    +19.05 (+24.05) ps
A, k03          +19.40 (+24.40) ps    +16.30 (+21.30) ps
B, k03          +21.63 (+26.63) ps    +11.88 (+16.88) ps
Grade, k04      +28.92 (+33.92) ps    +4.52 (+9.52) ps
B, k02 d=0.64   +60.28 (+65.28) ps    +13.54 (+18.54) ps
==============  ====================  ====================

The derate takes exactly 5.00 ps from every worst SRAM input, since the
checks are constant 50 ps tables. The grade of release 1.4 was not rebuilt
in this run; its worst sign-off path ends at a tape bank ``ren_in`` with
+14.9 ps, so the derate leaves it about +9.9 ps. The grade with the derate
needed two changes of the flow: the route stage's third try moves a cell at a
persistent marker by one site (commit d97f521), and the finish stage repairs
transitions once more on sign-off's extraction at SS and FF (commit 76ba642),
where the hold stage's hold cells, timed at FF alone, had left 80 pins over
100 ps at SS. That pass changed 180 nets of the grade of k04.

6. Sign-off of k03
==================

A's whole run was stopped by the kernel for lack of memory after its
timing, electrical, LVS and power checks had passed (bench, coverage and
mutants open on the drain defect). The checks it had not reached then ran in
a run of their own (``--only routing,gatesim,rtl,drc,exceptions,clocks,
constrained,sdc,goals,record,levels,faults``). In that run routing, drc,
rtl, exceptions, constrained, clocks, sdc and faults passed and gatesim was
open on the drain defect. Its goals check could not judge, because the
figures that the goals read come from checks that the run left out, and its
record check failed on the wire length, 875,080 um against the 899,080 um
recorded for release 1.4, 2.7% apart, as a new layout must until a run with
``--record``.
Every own check of A passed (targets 16 of 16, scan, X propagation, spares,
views). B's whole run was stopped the same way after 16 checks had passed,
bench and coverage open; its views were not built. The B ECO changed 1,494
instances (1.45%). Sign-off read A's hold at +10.53 ps.

The C ECO mapped its gates on the B of k03 once it looked through the hold
cells and the inverter pairs of repair (commits 99db22e and f85a1e1), but
its contained route left 3 routing markers (M2 end-of-line rules between a
changed net and a net of B), so no C was built.

7. Not run
==========

The shift mode of the r28 A was not paired, because its sign-off run was
stopped before the shift timing. Only two grade layouts were paired; a third
(``decode_west``) was built but not signed off. No whole sign-off of B, C or
the grade ran on the correlated flow, and the clean release run of release
1.5 did not run.
