==================================================
r29: layouts and sign-off of the mended RTL
==================================================

1. Runs
=======

The RTL of the four mends of run record *d01: four RTL defects of release 1.4
and their mends* was laid out from commit 549de3b in an empty build folder:
``make finish THREADS=3`` for A, ``make eco eco-gds eco-equiv views-b`` for B
on that A, ``make fast`` and ``make views-fast`` for the fast grade, and ``make
views`` for A's views. The sign-off command and the own checks ran from a
checkout of commit ba79246 beside the locked limits, on those databases:
``make stepping-a``, ``make stepping-b`` and ``make stepping-fast`` with
``SIGNOFF_JOBS=3`` and ``SIGNOFF_FLAGS=--record``. Commit ba79246 differs from
549de3b in the bench, its case files, the bench lists, the proof list,
``signoff/pending`` and documents, not in the RTL, the constraints or the flow.
The C flow (``make eco-c``) ran from commit 62b3497. This is not the clean
``make signoff`` of one commit that a release run is, so it does not make a
release.

Run k05_base rebuilt A and B from commit 8fdbf0c on this machine as a check of
the flow. Its A equals run k03 in every figure of the run table, and its B,
built here for the first time, has 12,760.5 um2 of cells, 0.5 um2 over the
goal.

2. Layouts
==========

The table gives the flow's figures of each layout.

==========  ==========  ===========  ===========  ==========  ============
Layout      Setup (ps)  Hold (ps)    Cells        Cell area   Goal
                                                  (um2)       (um2)
==========  ==========  ===========  ===========  ==========  ============
A           +29.5       +8.8         100,906      12,885.1    12,760
B           +29.3       +3.8         102,328      12,989.6    12,760
fast grade  +13.4       +7.6         110,934      13,739.0    13,400
==========  ==========  ===========  ===========  ==========  ============

A's recovery pass after routing was taken back by the router, which reported
that it had cost slack at a worst slack of +14.1 ps and 1.0% less area (the
router's line is filed in *Log excerpts of the tools by run*, in ``tools/``).
So A kept its routed area, 12,882.7 um2. With the recovery setup margin at 0 ps
in place of 10 ps, a copy of the recover stage on r29's routed A (run r29x)
kept its recovery: 12,759.0 um2 at a flow setup slack of +3.7 ps. That setting
was not taken, because it leaves A and the B ECO little setup slack and needs a
new A, B and grade, for which this work had no time. The grade's recovery was
taken back in the same way, and its clock tree stage left 766 um2 of setup
repair.

B's ECO split 1,475 nets. On the A of run k05_base, 1,403 of its 1,486 split
nets were driven by hold delay cells, whose outputs exceed B's 97 ps target,
and the delay cells have no stronger size.

3. Sign-off
===========

The verdicts are below.

.. code-block:: text

   A     SIGNOFF FAIL jtb (not signed off): 24 passed; failed: goals; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
         fail cell_area_um2: 12885 (at most 12760)

Every check of A that judges the layout passed: slack (setup +21.7 ps, hold
+6.1 ps), electrical, routing, DRC, LVS, IR drop, power (127.43 mW), equiv, rtl,
placement, macros and the rest. The bench, coverage, mutant and gate-level
checks are open on the bursts run's miss of the refill bound (d01, section 5),
and the mutant check could not run at all, because it needs every unmutated run
to pass.

A's own target check missed the clock insertion of ``clk`` at SS, 352.9 ps
against 350 ps, and passed the other 15 targets (skew 66.4 ps, SLVT 1.1%, hold
buffers 3.24%). The scan shift through the 16 chains, the reset-state
simulation and the spare cell check passed on A (``make check-scan check-xprop
check-spares``, run again after the target check had stopped the make run),
and the hand-off views of A read back.

B's and the fast grade's verdicts are in section 5.

4. Stepping C
=============

No C was built. On the B of this run the contained route left no marker, but
it routed anew below M4 a changed net of B that keeps its wires above M4, which
would change the frozen upper masks. The flow now leaves out the spares that
read such a net and maps again. All three mappings failed the same way:

.. code-block:: text

   c_route: new wires above M4 on _003983_, at the inputs of spare_c1_0_0_nand2, which the next mapping leaves out
   c_route: new wires above M4 on _003984_, at the inputs of spare_c0_1_0_oai22, which the next mapping leaves out
   c_route: new wires above M4 on _003984_, at the inputs of spare_c0_0_1_oai22, which the next mapping leaves out

On the B of run k05_base the first mapping left three M2 markers between two
changed nets on neighbouring inputs of one AOI22 spare, which the same loop
cleared, and the second mapping's final timing then missed B's transition
limit on 16 pins (176.6 ps on ``eco_c_marks_n``). A heavier overload weight in
the mapping gave the same placement. C stays open.

5. B and the fast grade
=======================

B's verdict is below.

.. code-block:: text

   B     SIGNOFF FAIL jtb_b (not signed off): 25 passed; failed: goals; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

B failed only its cell area goal (12,990 um2 of 12,760). Its setup slack is
+23.5 ps, its hold slack +1.1 ps with B's 10 ps of uncertainty, its power
127.48 mW, and the ECO changed 1.44% of the placed cells against 3%. The frozen
check against A passed. The function checks are open as on A. B's own target
check missed the clock insertion of ``clk`` at SS, 353.1 ps against 350 ps, as
on A, whose tree B keeps.

The fast grade's sign-off run had not ended when this record was written.
Its checks that had ended by then passed (lock, design, size, structure,
placement, crossings, equiv, LVS, grid, power, electrical, parasitics, slack,
corners, IR drop, macros and routing), and bench, coverage, mutants and
gatesim were open on the refill bound as on A. Its goals check, which reads
the 13,739.0 um2 of cells against 13,400, and its DRC, rtl and SDC checks were
not seen, so the grade has no verdict in this run.
