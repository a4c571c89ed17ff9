=====================================================
r16: hold of A correlated in the route stage's view
=====================================================

1. Runs
=======

Run r16 reads the final A layout of the release run r14 (commit 4d2aaa4) with
``scripts/hold_endpoints.tcl`` and ``scripts/hold_correlation.py`` of commit
577f325, against the sign-off timing tables of the same run. The endpoint list runs in
the router (ROUTER below), with the command line of the flow stages in
``tools/flow.mk``. The layout is
``6_final.odb`` with the flow's own extraction ``6_final.spef``. Both modes
were timed in two views: SS and FF in one session, as ``flow/route.tcl`` and
``flow/cts.tcl`` set them up, and FF alone. Each session took under 10 s on
three threads.

.. code-block:: text

   BUILD_DIR=build/hold FINAL_ODB=6_final.odb FINAL_SPEF=6_final.spef SCAN_EN=0 \
       HOLD_OUT=build/hold/func_both.tsv ROUTER -threads 3 -exit scripts/hold_endpoints.tcl
   (the same with SCAN_EN=1, and with HOLD_CORNERS=FF for the FF alone view)
   python3 scripts/hold_correlation.py --flow build/hold/func_both.tsv \
       --signoff signoff/jtb/timing/func/FF/sta.tsv --corner FF

Every one of the 35,178 hold endpoints of sign-off (34,301 pin checks and 877
output ports) was paired in each mode and view, and the flow had none more.
Differences are flow minus sign-off, so a positive value means the flow reads
more slack than sign-off. The window takes the endpoints whose slack lies under
30 ps on either side.

The route stage was then run four times from the ``4_cts.odb`` of r14, each in
its own build folder with changed copies of the flow scripts, to price the
margin (sections 4 and 5).

2. Cause
========

The port delays of the A constraints refer to the clock pin of one register,
which ``at_mean_arrival`` picks when the constraints are read, as the register
nearest the mean clock arrival at every corner of the session. The route stage
reads them before any wire is known, so the pick depends on which corners are
loaded. Its candidates also hold the SRAM clock pins, which the router's timer
does not mark as macros. The same registers were picked from ``4_cts.odb`` and
from ``6_final.odb``.

The table gives the register that each session picked, with its early clock
arrival at FF.

===============  ==================================================================  ============
Session          Reference register                                                  Arrival (ps)
===============  ==================================================================  ============
Flow, SS and FF  ``u_tape.g_bank[1].u_bank.u_macro/rclk`` (SRAM)                     176.80
Flow, FF alone   ``u_core_reset_sync.rst_n_sync$_DFF_P_/CLK``                        164.34
Sign-off, FF     ``u_tape.g_staging_row[0].g_staging_word[4].word[55]$_DFF_P_/CLK``  173.3
===============  ==================================================================  ============

The flow figures use the flow's extraction and the sign-off figure its own.
In the two-corner session an input reaches its register 12.5 ps later at FF
than in the FF session, and an output is required 12.5 ps later, so input
paths read optimistic and output paths pessimistic. Every endpoint whose path
neither starts nor ends at a port (33,638 of them) read exactly the same slack
at FF in both views. The worst sign-off endpoint of A,
``u_tape.u_record.stat_record$_SDFF_PP0_/D`` from ``m_patch_tready``, reads
+6.71 ps in sign-off, +15.50 ps in the two-corner session and +3.04 ps at FF
alone. A repair to 4 ps in the two-corner view could have left it at about
-5 ps in sign-off.

The old endpoint list held only the D and SI pins of registers at FF alone, so
it missed the 1,324 SRAM inputs, the 877 output ports and the 464 clock-gate
enables, and it timed a view in which no repair runs. The old comparison
passed with up to a tenth of the sign-off endpoints unpaired.

3. Figures
==========

The table gives flow minus sign-off at FF by endpoint class in the functional
mode, as most and mean over the window. A path from an input port counts in the
last row, whatever its endpoint.

==================  =========  ======  ===================  ===================
Class               Endpoints  Window  SS and FF (ps)       FF alone (ps)
==================  =========  ======  ===================  ===================
Register D          15,488     1,693   +4.16, mean +0.10    +4.16, mean +0.10
Register SI         16,386     14,427  +2.66, mean +0.41    +2.66, mean +0.41
Clock gate enable   453        0       none under 30 ps     none under 30 ps
SRAM input          1,321      480     +4.66, mean +1.44    +4.66, mean +1.44
Output port         877        60      -16.24, mean -19.61  none under 30 ps
From an input port  653        519     +13.13, mean +9.84   +1.48, mean -1.92
==================  =========  ======  ===================  ===================

The shift mode (``scan_en`` at 1) is given in the same way. The flow times it
with the functional constraints and ``scan_en`` at 1, as its repair does, and
sign-off with the shift constraints.

==================  =========  ======  ===================  ===================
Class               Endpoints  Window  SS and FF (ps)       FF alone (ps)
==================  =========  ======  ===================  ===================
Register D          15,522     1,700   +4.16, mean +0.10    +4.16, mean +0.00
Register SI         16,386     14,427  +2.66, mean +0.41    +2.66, mean +0.41
Clock gate enable   452        0       none under 30 ps     none under 30 ps
SRAM input          1,321      480     +4.66, mean +1.44    +4.66, mean +1.44
Output port         877        60      -20.71, mean -22.55  none under 30 ps
From an input port  620        226     +9.32, mean +4.10    -3.02, mean -7.71
==================  =========  ======  ===================  ===================

The largest input differences were at ``u_in.skid_data[283]$_DFF_P_/D`` from
``s_idx_tdata[283]`` (func, flow +32.14 ps, sign-off +19.01 ps) and at
``u_tape.u_record.p_sr_valid$_DFF_P_/D`` (shift, +20.02 ps against +10.71 ps).
The SRAM inputs differ near the hold target too: with a window of 15 ps the
largest was +4.43 ps at ``u_tape.g_bank[6].u_bank.u_macro/wdata_in[22]``
(flow +13.66 ps, sign-off +9.24 ps). At SS the flow read at most 2.50 ps above
sign-off, at 23 SI pins, and no SS hold endpoint lay under 24.9 ps.

4. Price of the margin
======================

Each trial ran ``flow/route.tcl`` with the routed repair hook on the
``4_cts.odb`` of r14. The clock tree stage, which repairs hold with the same
margin, was not run again. Cell area is from ``scripts/area_classes.py`` on
each ``5_route.def``, and setup and hold are the routed repair's own figures.

============  ==============  ======  ==========  =========  ==========  =========
Run           Hold view       Margin  Hold cells  Hold um2   Total um2   Setup SS
============  ==============  ======  ==========  =========  ==========  =========
r16a          SS and FF       4 ps    5,063       325.2      13,762.5    +31.36 ps
r16b          SS and FF       14 ps   7,015       442.5      13,879.9    +31.01 ps
r16c          SS and FF       5 ps    4,989       321.0      13,758.3    +31.26 ps
r16d          FF alone        5 ps    4,938       319.8      13,741.1    -40.65 ps
============  ==============  ======  ==========  =========  ==========  =========

Hold cells are the class of hold and SRAM delay cells. Run r16a gave the r14
layout again, with equal cell counts and slacks. A margin of 14 ps in the
two-corner view, which the input paths of this layout need, added 1,952 cells
and 117.3 um2 in the route stage alone. Run r16d loaded FF alone for the whole
stage, so its setup repair worked at FF. A later SS session on its routed
database read setup at -40.65 ps and 37 pins over the 140 ps transition
limit, so the setup and limit repairs must keep SS. Its hold cells show what a repair at
FF alone adds, which is no more than the two-corner repair. Its row in
``runs/runs.csv`` gives setup at FF, the only corner that the run loaded. Run
r16c ended with 3 router DRC markers, which were not looked into.

5. Corners in modes of their own
================================

The router gives each timing scene one mode of constraints. When FF is made
the scene of a mode of its own and the constraints are read into it before the
SS scene exists, ``at_mean_arrival`` picks for FF the register that FF alone
picks, and SS, read next, keeps the register of the two-corner session. On the
r14 layout this view read every hold slack at FF exactly as FF alone did, and
every hold slack at SS and the setup slack at SS (+31.36 ps) exactly as the
two-corner session did, in both scan modes. The trials below ran on a working
tree of commit eebbc8f with the route stage and the routed repair changed so,
from the ``4_cts.odb`` of r14 as in section 4. The release takes another way
to the same view (section 8), so that change and its endpoint list are not
committed.

=====  ======  ==========  =========  ==========  =========  =========
Run    Margin  Hold cells  Hold um2   Total um2   Setup SS   Hold FF
=====  ======  ==========  =========  ==========  =========  =========
r16f   4 ps    4,961       320.5      13,761.6    +25.36 ps  +7.82 ps
r16e   5 ps    4,979       321.5      13,762.5    +23.79 ps  +8.17 ps
r16g   6 ps    4,974       321.1      13,762.3    +25.38 ps  +8.26 ps
=====  ======  ==========  =========  ==========  =========  =========

Between 4 and 6 ps the hold cells differ by no more than the repair's own
scatter, and each trial has fewer than r16a. Setup at SS came out 6 to 8 ps
below r16a. The setup repair, which guards hold as it works, found 27, 42 and
222 hold endpoints under its target in its three checks, against 26, 9 and 12
in r16a, since it now reads the input paths at FF alone. The loss was not
looked into further.

Run r16e was taken through ``flow/finish.tcl`` and the sign-off slack check:

.. code-block:: text

   signoff run signoff/jtb.toml --only slack -j 3 -D build=build/exp/ee/out --out build/so_ee
   PASS  slack        36 of 36 items passed, 603 s
   figures: period_ns=1.176 setup_slack_ns=0.034098 hold_slack_ns=0.006056

The worst hold endpoint is ``u_tape.g_bank[7].u_bank.u_macro/wdata_in[46]``
at +6.06 ps, which the flow read at +8.34 ps. The correlation on r16e, in the
view of the changed route stage, gave the figures below (most and mean over the
30 ps window, with every one of the 35,178 endpoints paired in each mode).

==================  =====================  =====================
Class               func (ps)              shift (ps)
==================  =====================  =====================
Register D          +3.40, mean +0.21      +3.40, mean +0.13
Register SI         +2.96, mean +0.41      +2.96, mean +0.41
Clock gate enable   none under 30 ps       none under 30 ps
SRAM input          +4.95, mean +1.62      +4.95, mean +1.62
Output port         none under 30 ps       none under 30 ps
From an input port  +1.37, mean -2.44      -2.92, mean -8.24
==================  =====================  =====================

6. Checks of the scripts
========================

The comparison was run on inputs with one fault each:

===============================================  ====================================================================
Input                                            Result
===============================================  ====================================================================
Sign-off table with an endpoint more             exit 1: 1 endpoints only in sign-off: u_spare.ghost$_DFF_P_/D
Sign-off table without ``m_desc0_data[8]``       exit 1: 1 endpoints only in the flow: m_desc0_data[8]
Flow list without ``m_desc0_data[8]``            exit 1: 1 endpoints only in sign-off: m_desc0_data[8]
Flow line with ``n/a`` as slack                  exit 1: build/hold/bad/flow_na.tsv:7: slack n/a is no number
Sign-off hold row of five fields                 exit 1: unparsed hold row
Corner TT, which the flow list lacks             exit 1: no endpoint at TT
Missing sign-off table                           exit 1: No such file or directory
The r14 tables as they are                       exit 0, the tables above
===============================================  ====================================================================

The endpoint list stops with the timer's error and exit 1 on a missing SPEF.

7. Not run
==========

The whole flow was not run, nor the clock tree stage with a new margin or with
modes of its own. Of the trial layouts only r16e was signed off, and only by
the slack check. The last pass of the routed repair of r16g reported 4 pins at
or over their limits, where ``report_check_types`` with ``scan_en`` free found
no violator on its routed database. The correlation covers one layout. The hold
repair of the route stage first works on global-route estimates, whose
agreement with sign-off was not measured here. The guard of the endpoint list
against a corner with no timed endpoint was not seen to fail, as no input was
found that reaches it.

8. The way taken
================

Release 1.2 keeps SS and FF in one mode in every stage, repairs hold there with
a margin of 5 ps, and adds a stage after routing and recovery
(``flow/hold.tcl``) that repairs hold once more with FF alone, where input
paths read as sign-off reads them (section 3). It costs no setup, since the
setup repairs keep the two-corner view of release 1.1. The modes of section 5
cost 6 to 8 ps of setup at SS. The release run r18 correlates its own layout
in that view (run record *r18: release run of release 1.2*).

