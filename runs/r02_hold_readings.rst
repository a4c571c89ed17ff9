=====================================
r02: hold readings after routing
=====================================

1. Scan enable left free in the flow
====================================

The flow first timed every stage with ``scan_en`` left free, so that the shift
paths from QN to SI would get hold repair. After routing, a fresh session with
the functional constraints (``scan_en`` held at 0) found hold misses into the
tape banks that the flow had not seen:

.. code-block:: text

   u_tape.g_bank[2].u_bank.u_macro/wdata_in[19] (fakeregfile_128x64)  192.16  182.00  -10.16 (VIOLATED)
   u_tape.g_bank[2].u_bank.u_macro/waddr_in[3]  (fakeregfile_128x64)  192.16  182.54   -9.62 (VIOLATED)

The launching register sits behind ``u_tape.g_write[2].u_gate``. With
``scan_en`` free the timer takes neither mode's arcs through the clock gate,
and the launch came out later than in the functional mode. The stages now time
the functional case throughout and repair hold a second time with ``scan_en``
at 1, which is the shift case, both before and after detailed routing.

The table below gives the worst hold slack at FF on the same routed database.
It comes from a run on the working tree at commit 594f628, while the tape
writer RTL was still being edited, so the cell counts of that run are not
recorded.

==========================  ===============
Timing view                 Hold WNS (ps)
==========================  ===============
``scan_en`` free (flow)      +7.9
``scan_en`` = 0 (func)       -10.2
==========================  ===============

2. Parasitics of one corner
===========================

The final stage extracted the routed design in a session with both corners
loaded and reported from there. Extraction annotated the slow corner only, so
the fast corner was timed with ideal wires: clock wires showed no delay and
hold read 14 ps short, setup 77 ps long. Writing the SPEF and reading it back
with ``read_spef -corner`` for each corner gave the figures that the route
stage's own repair had reported.

The table gives both readings of run 11d7fd2 (``build/jtb/5_route.odb``).

============================  ==============  ===============
Parasitics                    Setup WNS (ps)  Hold WNS (ps)
============================  ==============  ===============
extracted, one corner          +120.4          -8.0
SPEF read for SS and FF         +43.2          +6.6
============================  ==============  ===============

3. Not checked
==============

Neither reading is sign-off's own extraction; ``signoff run --only slack`` has
not been run on these databases.
