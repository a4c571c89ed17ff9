================================================
f08: hold multiplexers for the port-fed gates
================================================

1. Cause
========

Record f00 measured the clock gates of ``clk`` whose enables start at
``m_tape_tready`` on A's placement at 1052 ps. Each enable is captured at its
gate's own clock pin, which the tree builder places 23 to 97 ps before the
flops behind the gate, and repair had given some of these gates DC cells with
35 to 40 ps more enable setup. The enables failed by up to 108 ps there. Since
run f03 the grade holds the cone of ``m_tape_tready`` in a region beside the
east edge, so this run measures the fix of f00 in the grade's own flow and
against run f05.

2. Fix
======

2.1 Synthesis
-------------

The registers of ``fast/hold_mux_registers.txt`` keep their enable
multiplexers and get no clock gate, so their enables are captured at their own
clock pins. The RTL is not changed. The list names eight register families of
``u_tape.u_drain``, 33 bits in all, which sat behind six gates of A
(``clockgate$_45`` to ``_48``, ``_247`` and ``_248``). The grade's synthesis
stage (``make fast`` or ``make fast-synth``) uses the list, and A, B and C
synthesize as before.

A list name that matches no register gives only a warning in synthesis, and the
gate of that register is then built again. The stage therefore checks the
netlist with ``scripts/check_hold_mux.py`` and fails on a mismatch. The
figures below are set in ``mk/fast.mk``.

==================================  =========  ==========================================
Figure                              Required   Reason
==================================  =========  ==========================================
Held bits matched by the list       33         Each list name matches registers
Held bits behind a clock gate       0          The list's registers keep multiplexers
Inferred ICGx1 LVT gates            383        389 without the list, less six
==================================  =========  ==========================================

A netlist that fails is renamed ``jtb.v.rejected``, so the next make runs
synthesis again. The check was seen to fail on a copy of the list with
``u_tape.u_drain.m_row`` misspelled as ``m_rows`` (``make fast-synth
FAST_BUILD=build/damaged HOLD_MUX_FILE=build/damaged_list.txt``, exit 2):

.. code-block:: text

   u_tape.u_drain.m_rows                    0      0
   held bits 26 (expected 33), ICGx1_ASAP7_75t_L gates 384 (expected 383)
   fault: u_tape.u_drain.m_rows matches no register
   fault: 26 held bits where the list gives 33
   fault: 384 clock gates where the list gives 383
   FAIL hold multiplexers

The netlist of the grade has 70,593 cells and an estimated area of
15,631.5 um2, against 71,489 cells and 15,689.8 um2 in f05. It has 383
inferred gates for 2,480 bits, against 389 for 2,513.

2.2 Layout
----------

The grade's ``dont_use_cells`` bars ``ICG*DC_ASAP7_75t_*`` at every stage.
In the clock tree stage ``flow/cts.tcl`` sources the scripts that the setting
``cts_gate_steps`` names before the trunk is built. The grade names
``flow/fast/gate_enables.tcl``, which lists the port-fed gates of ``clk``
with less than 150 ps of enable slack under ideal clocks, and A names none. In
this run it listed none. ``make fast-gates GATE_STAGE=...`` writes the gate
report of a stage, which now also gives the path from ``m_tape_tready`` to
``u_tape.u_drain.hold``.

3. Results
==========

3.1 Runs
--------

Four runs were made at ``THREADS=2`` on CPUs 4 and 5. Their build folders
are given below.

===========  =======  ====================================================================
Run          Commit   Build
===========  =======  ====================================================================
f05          40e1fb1  ``make fast-route`` in an export of the commit, from the synthesis
                      output of f05 (``build/f05``)
f08b         676181f  ``make fast`` in an export of the commit, the parent of the lever
                      commits, from the same synthesis output (``build/base``)
f08          b8626cd  ``make fast`` from an empty build folder (``build/jtb_fast``)
f08c         4c689fd  ``make fast`` in an export of the commit whose grade synthesis was
                      left as in f05, from the synthesis output of f05, so that only the
                      DC bar and the gate step act (``build/dconly``)
===========  =======  ====================================================================

The f05 rebuild gave the recorded figures of f05 at ``3_place``, ``4_cts``
and ``5_route`` exactly. Commit 676181f, which keeps placement regions apart,
lies between f05 and the lever commits, and run f08b shows its effect alone.
Run f08c shows the layout half of the lever without the hold multiplexers.

3.2 Stages
----------

The flow's figures of each run are given below. The global route row is the
worst setup slack of ``5_global_route_timing.rpt``, timed with global route wires.
The f05 final row is that of record f05.

==================  =================  =================  =================  =================
Stage               f05                f08b               f08c               f08
==================  =================  =================  =================  =================
3_place setup       +45.4 ps           -20.7 ps           +52.7 ps           +47.0 ps
4_cts setup         +17.2 ps           -10.5 ps           +2.9 ps            +5.0 ps
4_cts hold          +2.6 ps            +5.0 ps            -1.0 ps            +4.0 ps
4_cts cells         98,920             111,568            100,444            100,999
4_cts area          13,234.5 um2       13,729.1 um2       13,203.3 um2       13,231.2 um2
Global route setup  +16.8 ps           +5.7 ps            -3.0 ps            +5.0 ps
5_route setup       +23.2 ps           +14.2 ps           +5.6 ps            +5.9 ps
Overflow markers    399                354                417                212
6_final setup       +7.2 ps            +14.2 ps           +5.6 ps            +5.7 ps
6_final hold        +8.9 ps            +8.8 ps            +8.3 ps            +7.5 ps
6_final cells       102,989            115,307            104,746            105,024
6_final area        13,215.7 um2       13,966.0 um2       13,523.7 um2       13,551.8 um2
==================  =================  =================  =================  =================

Recovery sizes cells down only where routed setup exceeds its 5 ps margin by
1% of the period, 15.5 ps in all. The routed layouts of f08b, f08c and f08
stayed below that, so recovery gave back no area,
where f05 (+23.2 ps) gave back 252.1 um2. The final area of f08 lies
151.8 um2 over the goal of 13,400 um2 that record f05 implies. Detailed
routing left no violation in any run.

3.3 Failing endpoints by class
------------------------------

The table gives the failing setup endpoints and the worst slack of each
class of ``make fast-endpoints`` at the clock tree stage and at global route.
That report times at SS alone with placement wire estimates, also on the
global route database. The depth loop, stack forwarding and tape crossbar
classes had no failing endpoint in any run.

=====================  ===============  ================  ================  ================
Class and stage        f05              f08b              f08c              f08
=====================  ===============  ================  ================  ================
Gate enable, 4_cts     0                0                 0                 0
Other, 4_cts           0                6 (-15.56 ps)     4 (-9.18 ps)      2 (-4.39 ps)
Gate enable, GR        0                0                 0                 1 (-13.03 ps)
Other, GR              0                3 (-6.37 ps)      10 (-23.85 ps)    28 (-27.49 ps)
=====================  ===============  ================  ================  ================

Every failing endpoint starts at ``m_tape_tready`` or ``m_patch_tready``. In
f08 at global route the ``other`` class holds 14 SRAM read enables
(``u_tape.g_bank[*].u_bank.u_macro/ren_in``), 12 held registers, the drain
``hold`` register and ``u_tape.u_drain.m_read``. The gate enable is that of
``u_tape.u_record.u_or_gate.u_cell`` from ``m_patch_tready``. The held
registers count as ``other``, because their endpoint is a flop's D pin.

3.4 Enables of the port-fed gates
---------------------------------

The table gives the worst setup slack at SS of each enable from
``m_tape_tready`` in ps, from ``make fast-gates`` (SS and FF defined,
placement wire estimates). In f05 and f08b it is the slack at the
gate's ``ENA`` pin, and in f08 that at the D pins of the held registers. In
f08c the worst enable paths of ``clockgate$_47`` and ``_48`` at the clock tree
stage, and of ``_48`` at global route, start at
``u_tape.u_drain.end_head`` and not at the port.

=============================  ===================  ======  ======  ======  ======  ======  ======  ======  ======
Registers                      Gate in f05             f05     f05    f08b    f08b    f08c    f08c     f08     f08
Stage                                                4_cts      GR   4_cts      GR   4_cts      GR   4_cts      GR
=============================  ===================  ======  ======  ======  ======  ======  ======  ======  ======
``m_count`` (4)                ``clockgate$_45``    +121.4  +120.6   +78.1   +79.3   +63.0   +66.2   +66.3    -9.8
``m_row`` (7)                  ``_45``, ``_46``      +80.0   +79.2   +50.4   +51.7   +21.6   +24.8   +61.0    +5.1
``m_last`` (1)                 ``_46``               +80.0   +79.2   +50.4   +51.7   +21.6   +24.8  +141.3   +55.1
``t_count`` (4)                ``_47``               +84.1   +84.2   +64.8   +62.4   +38.6   +63.6   +83.5   +47.1
``t_row`` (7)                  ``_47``, ``_48``      +84.1   +84.2   +63.9   +61.4   +37.0   +63.5   +34.2   +23.2
``t_last`` (1)                 ``_48``               +84.7   +84.8   +63.9   +61.4   +37.0   +63.5    +9.7   +17.7
``or_keep`` (8)                ``_247``, ``_248``    +87.8   +80.8  +124.0  +123.9  +121.6  +118.2   +64.6    -5.5
``or_last`` (1)                ``_248``              +87.8   +80.8  +124.0  +123.9  +123.5  +120.1   +92.2    +9.6
Drain output gate (516)        ``u_or_gate``         +58.3   +58.2   +77.0   +76.9   +61.6   +58.3   +58.3   +28.2
``u_tape.u_drain.hold``        none                  +26.1   +19.9   +25.5   +11.4   +19.2   +13.7   +10.6    -5.4
Worst from ``m_tape_tready``   none                  +17.2   +11.4   -12.1    -2.9    +2.8   -11.9    +9.7   -11.9
=============================  ===================  ======  ======  ======  ======  ======  ======  ======  ======

With the region of f03 the enable logic of these gates is 57 to 130 ps deep,
against 237 to 267 ps on A's placement in record f00, and no enable of f05,
f08b or f08c came within 20 ps of failing. The DC bar alone (f08c) cut the
setup of these gates from 65 to 74 ps in f05 to 32 to 44 ps, but
``clockgate$_46`` stood 94 ps above its flops in the tree and read +21.6 ps.
The hold multiplexers put 33 selects on the enable nets of the cone, whose
other ends then lose time. The
drain gate's enable logic grew from 81.2 ps in f05 to 140.8 ps in f08 at
global route, although barring the DC cells cut its setup from 71.5 to 44.7
ps. Note that the two reports time the same database differently. For f08 at
global route the gate report with SS alone read -13.0 ps at the record gate
and -21.0 ps at ``hold``, as the class report does, against +2.6 ps and
-5.4 ps with FF defined too.

3.5 Drain output gate
---------------------

The drain's output gate is left a gate. Its enable read +58.3 ps at the clock
tree stage in f05 and f08 and never failed in these runs. Record f00 measured
the clones of the drain gate at the leaves on A's placement at -11.7 ps for the
worst clone, against +29.6 ps for the gate left whole, and the clones were not
built again for the grade.

3.6 Verdict
-----------

The lever leaves the grade worse than f05: 12.2 ps less setup at the clock
tree stage, 11.8 ps less at global route, 1.5 ps less on the final layout,
and 336.1 um2 more area, over the goal. Against f08b, which carries the
region change of 676181f without the lever, the lever gained at the clock
tree stage (+5.0 against -10.5 ps) but not at global route (+5.0 against
+5.7 ps, and 29 failing endpoints against 3 in the class report). The DC bar
and gate step alone (f08c) read +2.9 ps at the clock tree stage, -3.0 ps at
global route and +5.6 ps on the final layout, with -1.0 ps of hold after the
clock tree stage. The four runs span 27.7 ps at the clock tree stage, and
neither half of the lever moved the grade's figures by more than that, so no
gain of the lever could be shown in the grade's flow. The layout of f08 was
routed to the end in the same make call, and the sign-off subsets were not
run on it, because it is not as good as f05.

4. Equivalence and the other steppings
======================================

The placed netlist of f08 (``build/jtb_fast/3_1_global.v``) was proved equal
to the unchanged RTL by ``make equiv-fast THREADS=2 CPUS=4-5``, with exit 0,
registers free, ``scan_en`` held at 0 and the 18 macros compared at their
pins.

A's clock tree stage was run from the placed database of run r25 with the
scripts of commit 676181f and with those of commit b8626cd, at ``THREADS=2``
(``build/acheck``). The two DEFs were byte for byte equal, so the gate step
hook leaves A's flow as it was. B and C are made from A's databases and do
not run these stages.

5. Not checked
==============

The sign-off slack, electrical and clock subsets were not run on f08. Hold at
FF after routing was read only in the flow's view. Each configuration was built
once, and record f00 saw the same enables move by 20 to 35 ps between runs
that differed only in the tree. The 15 ps gap between the one-corner and the
two-corner timing of port paths was not traced to its cause. The clock power
of the 33 held flops, which now take a clock edge every cycle, was not
estimated. Gate clones were not run in the grade.
