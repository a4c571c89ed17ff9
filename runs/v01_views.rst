=========================================================
v01: hand-off views of both steppings and their read-back
=========================================================

1. Run
======

``make views`` ran on the final A database of run r08b and ``make views-b`` on
the B database of ECO run b02, each on a copy in a scratch build folder, two
threads each. Each set took 27 s for its three corner sessions. ``make
check-views`` then read each set back in 1 min 45 s, most of it in the three
SPEF reads of the netlist session, at a peak of 2.3 GB.

2. Cause and fix
================

The B functional constraints source the A file, which holds the
``set_driving_cell`` line. Dropping that line from the B file alone would have
left the port driver in every arc of the B models. The views script now writes
the project files that a constraint file sources in place before it drops the
driver lines. The copies in the views are flattened the same way, with their
drivers, so that each stands alone. The A models came out byte for byte as
before. Each corner keeps its own delays, as the first entry of the
clock-to-output table of ``m_tape_tvalid`` in the B models shows:

=======  ==============
Corner   clk to output
=======  ==============
SS       469.80 ps
TT       351.45 ps
FF       285.52 ps
=======  ==============

The first read-back failed on good views, with 219 drivers without parasitics
in every SPEF file. All were outputs that nothing reads (the carry outputs of
170 adders, 48 SRAM read bits and one ``SN``), whose nets have no wires and no
SPEF entry. The check now fails only on a driver whose net has a load.

3. Results
==========

The table gives the read-back of both sets. The slacks are those of the netlist
session at SS with the SS SPEF and the functional constraints.

====================================  =================  =================
Figure                                A                  B
====================================  =================  =================
Netlist ports, LEF pins               1,258, 1,258       1,258, 1,258
Netlist instances                     104,690            106,100
Drivers without parasitics, loaded    219, 0             219, 0
``clk`` arcs to outputs, checks       1,686, 619         1,686, 619
``reg_clk`` arcs to outputs, checks   68, 53             68, 53
Setup slack at SS                     +68.51 ps          +68.48 ps
Hold slack at SS                      +30.91 ps          +28.68 ps
Verdict                               PASS               PASS
====================================  =================  =================

The check was shown to fail on two damaged copies of the B set, made under the
build folder. With the ``reg_ack`` pin group removed from ``jtb_TT.lib``, it
ended with seven faults:

.. code-block:: text

   FAULT: build/damaged-lib/views/jtb_TT.lib: [WARNING STA-1110] cell jtb_b_SS/jtb port reg_ack not found in cell jtb_b_TT/jtb.
   FAULT: port reg_ack is not a pin of build/damaged-lib/views/jtb_TT.lib
   block views: 7 faults

With ``jtb.lef`` cut to half its length, the LEF reader stopped at line 4980
and discarded the file:

.. code-block:: text

   FAULT: jtb.lef: ODB-0292
   FAULT: jtb.lef has no macro jtb
   block views: 2 faults

Both runs ended with exit status 2 from make.

4. Not checked
==============

The GDS of each set is checked for presence only, not read. The three SPEF
files of a set hold one extraction, because the extraction rules of the kit
have a single corner, so the fast view is not checked against minimum RC. The
netlist session times SS alone, and the slacks at the top of the check use
ideal clocks, so neither is a sign-off figure. ``make signoff`` was not run,
and ``views-b`` was not run after an ECO in the same make call.
