===========================================================
d03: second insert port on the completion buffers
===========================================================

1. Runs
=======

Part 0 of the bench run ``record_rate`` stalled the input 35 cycles with every
output ready and nesting inside the window, which misses the throughput target.
The completion buffers were given a second insert port, and the bench and
synthesis were run before and after. Simulations used the two-state and the
four-state simulator, both at 1.176 ns. Cell areas are those of the synthesis
target (``make synth``), macros included.

The runs are listed below.

======  ==========================================================  ==========
Run     What ran                                                    Commit
======  ==========================================================  ==========
d03a    the default bench list and ``record_rate`` and ``bursts``   d8123e5
        with ``+keep_going`` in both simulators, ``pressure`` at
        seeds 1 to 12 with and without drain level 2 in the
        two-state simulator, and synthesis
d03b    the same on the buffers with two insert ports               4c14b09
======  ==========================================================  ==========

2. Cause and change
===================

A start whose row has committed completes through the completion buffer of
its bank, and each bank took one completion a beat. The nests of
``record_rate`` put their starts two slots apart, so a beat of eight closes
met four banks twice, and the second completion of each became a
port-conflict record. Such a record targets a row still in the window and
passes the single port of the patch queue twice, for a write and a read, so
the records left at one every two cycles and outran the 256 places of the
queue.

Each buffer now has a second insert port. The first port is unchanged. The
second takes the highest other lane bound for the buffer and writes it to the
highest free place, which differs from the lowest free place whenever two
places are free. It is granted only with two free places beside a first
insert, or one beside a commit, which takes the first port's lane mux but no
place. The bank write, the hold of an entry while its row is wanted, issued
or read, and the read-side merge act on each entry by its row, whichever port
inserted it, and both ports insert only completions whose rows have committed
and not drained. Their order against drains, reads and merges is therefore
that of one port. Two assertions were added: no insert into a full buffer,
and no two inserts in one place.

3. Bench results
================

The table gives stalled cycles and records in the two-state simulator with
``+keep_going`` (every ready at 1, ``DRAIN_LEVEL`` 64 unless named). The
four-state simulator gave the same stalls and records on both commits.

==========================================================  ===========  ===========
Run and part (stalls / records)                             d8123e5      4c14b09
==========================================================  ===========  ===========
``record_rate`` 0, eighty nests of fifteen arrays           35 / 453     0 / 1
``record_rate`` 1, drain level 1                            862 / 816    862 / 816
``record_rate`` 2 to 5, drain levels 8, 16, 32 and 64       0 / 1 each   0 / 1 each
``bursts`` 1, sixteen drained closes over three beats       0 / 16       0 / 16
``bursts`` 2, forty groups of fifteen closes                0 / 267      0 / 1
``bursts`` 3, 128 levels (14 refills)                       14 / 92      10 / 76
``bursts`` 4, 128 levels behind 1000 numbers (14 refills)   49 / 128     49 / 128
``bursts`` 5, 128 levels of eight entries (14 refills)      46 / 121     40 / 115
``record_rows`` 0, seven closes, then one a beat            0 / 16       0 / 16
``record_rows`` 1 to 6, six random walks                    0 / 228      0 / 74
``record_rows`` 7 to 9                                      0 / 329      0 / 26
``workload``                                                0 / 62       0 / 3
==========================================================  ===========  ===========

Part 0 of ``record_rate`` now takes 4,801 indexes in 601 cycles:

::

  d8123e5  BENCH FAIL record_rate: part 0: input stalled for 35 cycles (1021.650 ns, clk edge 868)
  4c14b09  part 0: 4801 indexes in 601 cycles from clk edge 233, 0 stalled cycles

Every run of the default list that passed on d8123e5 passes on 4c14b09 in
both simulators. ``record_rate`` still fails on part 1, and ``bursts`` on
parts 4 and 5, whose records are closes of drained starts and leave the
record path at one a cycle. These are the listed misses, and the change was
not meant to mend them.

The sign-off command's function checks (``--only
design,bench,coverage,mutants``) were run on 4c14b09. Design passed, and the
bench passed 15 of its 16 items, among them the two ``pressure`` runs at drain
level 1 that ``make sim`` leaves out:

::

  OPEN  bench        15 of 16 items passed, 417 s
          fail run/test=bursts: BENCH FAIL bursts: part 4: 49 stalled cycles for 14 refills, ...

Bench, coverage and mutants stay open on the failing ``bursts`` run, as listed
in ``signoff/pending``. Coverage and mutants stop at that run, so they gave no
figures and did not reach ``record_rate``, which still fails on part 1.

The ``pressure`` runs hold the outputs back at random. The bench draws from
one random stream for the ready choices and the idle input data, so any
change of timing gives the run another ready sequence, and single seeds
differ widely in both directions (seed 1 went from 3,134 to 4,013 stalled
cycles, seed 2 at drain level 2 from 5,124 to 3,935). Seeds 1 to 12 are summed
below.

=========================================  ===================  ===================
``pressure``, seeds 1 to 12                d8123e5              4c14b09
=========================================  ===================  ===================
Stalled cycles, reset drain level          41,002               41,663
Stalled cycles, drain level 2              48,516               48,303
Records, reset drain level                 13,128               12,152
Records, drain level 2                     19,266               18,770
=========================================  ===================  ===================

The second port's room check was tested with a copy of the RTL that grants it
whatever the free places. That copy failed ``bursts`` and ``review`` in the
four-state simulator on the two new assertions and on the bench's order and
tape checks, and passed ``record_rate``, ``record_rows``, ``workload`` and
the two ``pressure`` runs.

4. Area
=======

Synthesis figures of the block are given below.

=====================  ==========  ==========  ===============  ===============
RTL                    Cells       Registers   Area (um2)       Clock estimate
=====================  ==========  ==========  ===============  ===============
d8123e5                74,317      16,350      16,047.6         missed by 10 ps
4c14b09                82,344      16,352      16,652.4         missed by 8 ps
=====================  ==========  ==========  ===============  ===============

The RTL adds a second 8-to-1 lane select of 71 bits in each bank and a 2-to-1
select in front of each of the 32 buffer places, and no flop. Synthesis took
178 register bits as constants against 180 before, which gives the two more
registers.
The worst estimated path is unchanged, from ``or_keep`` to ``m_tape_tkeep``.
The second worst now runs from the lane slots of the event beat through the
lane classification to ``landing_ready`` of the record buffer, at -0.8 ps.

5. Not checked
==============

No layout was run, so the area after placement, the timing after routing and
the effect on the cell area goal, already missed on A, are unknown. The
buffer has no formal proof. Equivalence was not run, since the function
changed. The stepping C bench and its faults were not run, although the C
patches still apply without fuzz. ``signoff/pending``, the README and the
design review still list part 0 of ``record_rate`` as a miss of release run
r33.
