===========================================================
d02: record buffer counted by record
===========================================================

1. Runs
=======

The record buffer gave each consumed beat with records one of its three rows
of eight places, however few records the beat held, and passed one record a
cycle. A beat of seven closes of drained starts followed by one close a beat
therefore held the input with every output ready and nesting inside the
window. The bench run ``record_rows`` was written from the *Honesty-JTB
Interface Specification* to show it, then the RTL was changed. Simulations
used the Verilator target of the bench at 1.176 ns and the four-state
simulator at 1.176 ns. Cell areas are those of the synthesis target (``make
synth``), macros included, and are single outcomes.

======  ==========================================================  ==========
Run     What ran                                                    Commit
======  ==========================================================  ==========
d02a    ``record_rows`` and the default bench list on the old RTL   c91c22c
d02b    the same on the buffer counted by record, and ``bursts``    c74b7a0
        with ``+keep_going``
d02c    the same with the hold on the exact record count, and the   2d4e391
        documents of the design review of the new buffer
d02d    synthesis of the block and of ``jtb_tape_record`` alone     c91c22c,
                                                                    c74b7a0,
                                                                    2d4e391
d02e    trial layouts of A at four threads, ``make finish``         c74b7a0,
                                                                    2d4e391
======  ==========================================================  ==========

2. Cause and change
===================

Part 0 of ``record_rows`` puts seven closes of drained starts in beat 152 and
one close in each of beats 153 to 160. On the old RTL the records of beat 152
take the first row, those of beats 153 and 154 the second and third, and with
all three rows in use the hold stops beat 155 until the first row has emptied
at one record a cycle. The 16 records would fit in 24 places.

A landing row of eight places now takes the records of the consumed beat by
lane, and in the next cycle they move whole into a buffer of 16 places, each
record of rank *k* to the *k*-th place after the tail. With the buffer empty
the head is the landing row's lowest record, which leaves in the same cycle,
so the latency of an uncontended record is unchanged. The landing row moves
when the buffer has room for all its records before the cycle's take. The
hold stops a beat with a close while the landing row of the next cycle could
not move on.

The first version (c74b7a0) counted the beat being consumed by its closes
outside staging, to keep the lane classification off the hold. The design
review of the new buffer worked a document through that count in its own
cycle model and found a one-cycle stall: fifteen drained closes, then a beat
of eight closes whose starts lie in a row committed a beat earlier, all bound
for completion buffers (*Honesty-JTB Design Review*, DR-21). Commit 2d4e391
counts the records of the beat exactly. The document later became part 7 of
``record_rows``, and it runs without a stall on c74b7a0 as well, so the stall
was not seen in the RTL and the message of commit 2d4e391 states the review's
outcome, not a simulation. Where the RTL differs from the review's model was
not traced.

3. Bench results
================

Stalled cycles of the parts of ``record_rows`` (every ready at 1,
``DRAIN_LEVEL`` 64). Parts 1 to 6 are random walks of about 2,600 entries
nesting to 16 levels.

======  ==========================================  =========  =========  =========
Part    Document                                    c91c22c    c74b7a0    2d4e391
======  ==========================================  =========  =========  =========
0       seven closes, then one a beat               5          0          0
1 to 6  six random walks                            0, 3, 1,   0          0
                                                    1, 1, 1
======  ==========================================  =========  =========  =========

On c91c22c the run ends ``BENCH FAIL record_rows: part 0: input stalled for 5
cycles`` in both simulators. Every other run of the default list and the
pressure runs at drain level 1 pass on 2d4e391 as on c91c22c, except
``bursts``.

============================================  ===================  ===================
``bursts`` part (stalls / records / refills)  c91c22c              2d4e391
============================================  ===================  ===================
16 drained closes over three beats            0 / 16 / 0           0 / 16 / 0
40 groups of 15 nested arrays                 0 / 267 / 0          0 / 267 / 0
128 nested arrays                             21 / 99 / 14         14 / 92 / 14
128 nested arrays behind 1,000 numbers        49 / 128 / 14        49 / 128 / 14
128 levels of eight entries                   46 / 121 / 14        46 / 121 / 14
============================================  ===================  ===================

The part of 128 nested arrays now meets the refill bound. The two deeper parts
still miss it, because their records enter the patch queue at one a cycle
through its single port while their closes come at eight a beat, so
``bursts`` still fails as a listed miss.

4. Design review documents
==========================

The findings DR-21 to DR-25 of the *Honesty-JTB Design Review* were first run
as documents outside the bench on 2d4e391, in Verilator, and then became parts
7 to 9 of ``record_rows`` and the new run ``record_rate``, whose stalls below
are those of the four-state simulator with ``+keep_going``. Verilator gave
the same counts on 2d4e391.

==============================================================  =========  =========
Part                                                            c91c22c    2d4e391
==============================================================  =========  =========
``record_rows`` 7, fifteen drained closes, then eight to banks  0          0
``record_rows`` 8, three hundred units of one waiting record    0          0
``record_rows`` 9, sixteen levels of eight entries              0          0
``record_rate`` 0, eighty nests of fifteen arrays               83         35
``record_rate`` 1, drain level 1                                818        862
``record_rate`` 2 to 5, drain levels 8, 16, 32 and 64           0          0
==============================================================  =========  =========

Parts 7 to 9 stall on neither RTL, nor on c74b7a0, so they guard the new hold
and the packing against later changes but do not tell the versions apart. The
nests of 15
arrays make port-conflict records for rows still in the window, each of which
takes a write and a read of the queue port, and 80 of them outrun the 256
places of the queue (160 nests stalled 135 cycles outside the bench). At
drain level 1 every start drains before its close, and the part makes 816
records. Neither is mended, and ``record_rate`` fails on both RTLs as a
listed miss:

::

  BENCH FAIL record_rate: part 0: input stalled for 35 cycles (1021.650 ns, clk edge 869)
  BENCH FAIL record_rate: part 1: input stalled for 862 cycles (4213.314 ns, clk edge 3583)

5. Area and layout
==================

=====================  ===============  ===================
RTL                    Block (um2)      ``jtb_tape_record``
=====================  ===============  ===================
c91c22c                15,669.6         2,737.9
c74b7a0                16,158.7         3,186.7
2d4e391                16,047.6         --
=====================  ===============  ===================

The buffer keeps 24 places as before, 8 in the landing row and 16 packed, and
adds 215 flops, most of them the document number of each packed place. The
rest of the growth is the packing crossbar, eight columns of an 8-to-1 select
over 106 bits, and the 16 place clock gates.

The trial layout of c74b7a0 (d02e) ended at 13,513.6 um2 of cells with
+24.2 ps of setup and +10.9 ps of hold in the flow's own timer, against
12,747.1 um2 for A in release run r31. That of 2d4e391 (d02f) ended its tree
stage at 13,155.8 um2 and stopped in the route stage:

::

  route: .../reports/5_route_drc.rpt holds 2 markers but names no signal net

Both markers were rectangle-only rules on M7 at turns of the wide wires of far
SRAM clock nets (``sram_clock_net_7`` and ``sram_clock_middle_net_20``), which
the reroute of marked nets left alone because it took signal nets only. It now
takes clock nets as well (commit 2dcdd71). The route stage of d02f run again
with that change routed both nets once more, on M6 and M7 with their wide-wire
rule, and ended with no marker at 13,318.8 um2 and +39.4 ps. The cell area goal of 12,760 um2 is therefore out of
reach with this buffer, and ``signoff/pending`` holds it open on A and C
beside B and the grade. The release run of this RTL is recorded in run record
*r32: release run of the record buffer counted by record*.

6. Not checked
==============

The record path has no formal proof. The stepping C bench runs neither
``record_rows`` nor ``record_rate``. Its model predicts an uncontended latency
for drained records that wait behind an earlier waiting record of the same
beat, and three records of the walks take 33 to 38 cycles there on the old
and the new RTL alike. It also cannot predict the ``PATCH_LATENCY_MAX`` read
after ``record_rows`` part 9 and ``record_rate`` part 0, so ``make c-cases``
now writes only the runs of the C list and ``stall_count``.
