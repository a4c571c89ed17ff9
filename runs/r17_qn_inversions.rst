=========================================
r17: inversions behind the QN-only flops
=========================================

1. Run
======

ASAP7 offers scan flops with a QN output alone (SDFHx1 to SDFHx4), so
synthesis maps every register to DFFHQN, which the floorplan stage swaps in
place for its scan twin. Where the logic wants the stored value, an inverter
follows QN. This record counts those inverters and weighs three ways of
folding them.

The count was taken on the synthesized netlist of the release run r14 (commit
4d2aaa4, ``build/jtb/synth/jtb.v``), before the scan swap, with the Liberty
files that synthesis reads. ``make synth`` at commit b6e5c88, whose RTL,
constraints and synthesis script are those of 4d2aaa4, wrote the same netlist
byte for byte (``cmp``).

.. code-block:: text

   python3 scripts/qn_inversions.py --netlist build/jtb/synth/jtb.v --liberty ... (synthesis libraries and macros)

   flops                               16402
   flops whose QN drives an inverter   5674
   flops whose QN drives only inverters 3408
   inverters on QN-only nets           3408  154.854 um2
   inverters on mixed QN nets          2266  112.878 um2
   inverters a true Q still needs      2266  99.115 um2 at the smallest inverter
   true Q output saves                 168.618 um2 in inverters
   inverters every load can absorb     2  0.087 um2, loads change by -0.087 um2

The table sums up the flops of run r14 by what their QN output drives.

=====================================  ======  ==========  ================
QN drives                              Flops   Inverters   Inverter area
=====================================  ======  ==========  ================
Inverters only                         3,408   3,408       154.9 um2
Inverters and other logic              2,266   2,266       112.9 um2
No inverter                            10,728  0           0
Total                                  16,402  5,674       267.7 um2
=====================================  ======  ==========  ================

Each flop drives one inverter at most. The 3,408 inverters of the QN-only
flops are 3,168 INVx1, 109 INVx2, 105 INVx3 and 26 INVx4 cells. Of the flops,
1,501 are in ``u_tape``, 867 in ``u_depth``, 400 in ``u_bracket``, 399 in
``u_in`` and the other 241 in the other three units and the two reset
synchronizers. These inverters also buffer: they drive 3.6 loads on average,
and 255 of them drive more than 8 loads (up to 64).

2. What folding saves
=====================

Folding can remove the 3,408 inverters of the QN-only flops, 154.9 um2 at
synthesis. That is 1.1% of the 13,762.5 um2 of cell area of A in run r14, and
14.6% of the 1,062.5 um2 by which A misses the goal of 12,700 um2. A flop whose
QN also feeds other logic keeps one inverter for that logic whichever way is
taken, so the 2,266 mixed flops save at most the 13.8 um2 by which their
inverters are larger than the smallest one. Where a folded inverter drove
many loads, the flop output takes them, and layout repair will buffer or
upsize part of the saving away. That part was not estimated.

3. Ways of folding
==================

The three ways are compared below. A figure marked run was measured in this
record, and one marked estimate was worked out from the Liberty files.

==============================  ========================  =========================  ======================
Way                             Cell area                 Equivalence check          Sign-off RTL check
==============================  ========================  =========================  ======================
Synthesis stores the            at most -154.9 um2,       expected to fail on the    registers pair by
complement                      less the inverters moved  complemented registers     name with the source,
                                to the data input         (documented, not run)      so each complemented
                                (estimate)                                           one fails unless its
                                                                                     module is listed as
                                                                                     retimed
Flop with a true Q output       +298 um2 (estimate)       unchanged                  unchanged
Inversion taken into the next   -0.17 um2 for 2           unchanged                  unchanged
logic, one cell for one         inverters (run)
==============================  ========================  =========================  ======================

3.1 Synthesis stores the complement
-----------------------------------

One synthesis at commit b6e5c88 was run with the same-polarity rule left out
of a copy of ``tools/synth.tcl``, and the committed script was not changed.
Its netlist was byte for byte the netlist of the committed script, with 65,556
cells and 16,847.8 um2 in both. The script keeps every register under its
source name, and synthesis then keeps its polarity too, so the rule alone
changes nothing. Synthesis may store a complement only where it may also drop
and join registers, which run r12c tried with the polarity kept: it removed
295 flops and the clock tree then missed the insertion cap (run record *r12:
standard-cell area recovery of A*, section 2.3). That combination without the
rule was not synthesized.

Synthesis documents that without the rule a register may hold its
complement, and that the rule is there for checks that compare stored values.
The equivalence check is therefore expected to fail on such registers. It was
not run on such a netlist. The sign-off RTL check compares each register of the netlist with
the register of the same name in the RTL, so a complemented register fails
there too. Listing its module as retimed in the sign-off configuration passes
the check but takes those registers out of the register-by-register proof,
and the 3,408 flops lie in every unit of the design. The scan chains would
also shift the complement of those bits.

3.2 A flop with a true Q output
-------------------------------

In the kit, only DFFHQx4 and DFFLQx4 give Q, and neither has a scan input.
Every scan flop, SDFHx1 to SDFHx4 and SDFLx1 to SDFLx4, has QN alone, in the
LVT, RVT and SLVT libraries alike. DFFHQx4 with an AO22x1 as scan multiplexer
takes 0.3645 + 0.1312 = 0.4957 um2, against 0.3645 + 0.0437 = 0.4082 um2 for
SDFHx1 and its inverter. Over the 3,408 flops that adds about 298 um2 instead
of saving 155 um2. The register keeps its value, so neither check changes,
but the scan chains would pass through the added multiplexers, and the chain
tracer of the own scan check follows SDFH cells only.

3.3 The inversion taken into the next logic
-------------------------------------------

For each inverter on a QN net, ``scripts/qn_inversions.py`` looks for a
full-size LVT cell, with the same number of inputs as each load, that computes
the load's function with that input inverted. An inverter can go only if every
load has one, and the smallest such cell is taken. Two inverters qualify,
each driving a single buffer that an inverter can replace, which saves 0.087
um2 of inverters and 0.087 um2 of buffers (less if the inverter must be
larger than the smallest). Inverters that drive an output port stay. No other
inverter has every load in a gate that the kit offers at full size with that
input inverted. Folding deeper means building the fan-out cones again, which
synthesis already did under the same-polarity rule. Registers do not change,
so both checks stay as they are.

4. Not checked
==============

No layout, equivalence check or sign-off check was run on any of the three
ways, and every area above is at synthesis. Synthesis that may both drop
registers and store their complement was not run. The script stops with an
error on a damaged input: on a copy of the netlist cut off after 5 MB it
stopped at the cut (``cannot read statement 'AO222x2_ASA'``), on a missing
file it stopped, and without the RVT flop library it stopped at
``ICGx1_ASAP7_75t_R``. It reads synthesized netlists only, and stops on the
final netlist, whose tap cells have no pins.
