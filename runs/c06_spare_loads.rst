=====================================================
c06: C's spare loads on the record buffer layout
=====================================================

1. Cause
========

In run r32b the C ECO on the B of the record buffer layout stopped on its final
check with four pins over the 100 ps transition limit of B:

::

  Error: c_final.tcl, 131 eco: the C database misses the B limits: 4 pins over 100 ps transition

Release 1.4's C (run c04) met the limit on the B of the earlier RTL. The new A
places its spare clusters by the same rules, but the logic that C changes lies
elsewhere, so the spares that C maps to lie elsewhere against it.

2. Runs
=======

Each run took the B database that ``make databases-bc`` had built from A at
commit 3c3af63 (``build/eco``), and ran the mapping, the contained route, the
splice and the final check of C by hand in a folder of its own, with the
commands of the make recipe at three threads. Only ``eco/jtb_c.tcl`` differed.

======  ========================================================  ============
Run     Mapping                                                   Pins over
                                                                  100 ps
======  ========================================================  ============
c06a    as committed (overload 100 a fF, cheapest placement       4
        kept)
c06b    a net of B keeps the places of the pins that leave it     20
        and is given back their load; the placement with the
        least overload past 0.5 fF is kept
c06c    as c06b, with an overload cost of 1,000 a fF              14
======  ========================================================  ============

3. Results
==========

c06a repeats r32b: the four pins are the two ends of the AOI22 spare's net
``eco_c_latency_reset_n`` (119.3 ps), which the kept placement left 1.18 fF over
its driver's load in the mapping's own model, and the two ends of the B net
``_031385_`` (114.8 ps), the D input of ``u_regs.u_port.reg_rdata[1]``, whose
driver is an OAI32xp33 at (18.5, 6.2) um with 0.60 fF of headroom. The nearest
free spare buffer stands 18.4 um from that driver, so the buffer that the
mapping put on the net left it 3.13 fF over. The mapping's other nets were left
0.45 to 0.94 fF over in its model and read 67 to 91 ps.

In c06b and c06c each spare buffer that the mapping added moved the annealed
placement as a whole, and the worst overload of a net rose from 1.70 fF to
6.5 fF as buffers were added; the placements kept were worse at the final
check than c06a's. Neither change was taken: ``eco/jtb_c.tcl`` stays as
committed.

4. What is open
===============

On the B of A without the named cluster, C is not built. The mapping cannot reach the net ``_031385_`` within
the limit from the spares that A's spare stage places, and its annealing does
not settle on placements without overload once buffers are added.

One trial, c06d, laid A out from a clean clone of commit 7c86f8d with a spare
cluster at a named site beside the register port's read data (``set
spare_named_sites {regport_read 18.5 8.0}`` in ``flow/settings.tcl``, not
committed), at three threads. Its final layout met setup by 21.3 ps and hold by
10.8 ps in the flow at 13,294.0 um2 and 107,965 placed cells (r33's A: 27.0 ps,
10.1 ps, 13,224.7 um2), but its B ECO stopped on a routing marker of its own
route that names no signal net:

::

  Error: jtb_b.tcl, 427 eco: build/eco/reports/eco_route_drc_2.rpt holds 1 markers but names no signal net

C was not tried on it. A mapping that places buffers with the gates they
serve was not tried.

5. Trial c07
============

The B ECO of c06d stopped on a metal spacing marker on ``sram_clock_net_24``,
an SRAM clock net that the tree stage creates with the clock type, because
the ECO's retry routed again only the signal nets that markers name. With
clock nets retried as well (commit c852333), the B ECO on c06d's A ended with
no marker after three rounds, and C was built on it with ``make c-sources
c-cases c-synth eco-c`` at three threads. Its final check passed:

::

  C database under the B constraints, C parasitics
  func   SS             21.98      23.34              0
  func   FF            226.64       5.80              0
  pins over 100 ps transition: 0 on 0 nets
  20 spares used, 43 nets changed, layers V1 M2 V2 M3 V3 M4, no cell changed

The named cluster at (18.5, 8.0) um was therefore committed for A (commit
fbb52cc). C was not signed off in this trial.
