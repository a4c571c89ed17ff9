=================================================
f14: the grade at three threads
=================================================

1. Cause
========

Commit c8a4879 pinned the grade's layout to two threads (``FAST_THREADS``), at
which runs f05 and f07 were made, while ``make signoff`` builds A, B and C at
the three threads of its release runs. Whether the grade repeats at three
threads, and what layout it gives there, had not been tried.

2. Runs
=======

Two builds were made at three threads from an empty build folder, both with
``make fast-spread SPREAD=threads3`` (``FAST_THREADS=3``) in an export of
commit c649b86, each on CPUs 13 and 14. Every synthesis and layout step of
both ran at three threads.

=====  ===========================  ============================================
Run    Build folder                 Compared with
=====  ===========================  ============================================
f14a   ``build/spread_threads3``    run f09, the grade at two threads
f14b   ``build/f14b``               run f14a
=====  ===========================  ============================================

3. Results
==========

The two builds at three threads are equal byte for byte in the netlist of
synthesis and in the floorplan, global placement, placement, clock tree,
route, recovery, hold and final DEFs, and their GDS files differ only in the
dates of their library and structure records. Run f14a is also equal byte for
byte to run f09, the grade at two threads, in the netlist and in every DEF
from the floorplan to the final layout. The grade therefore repeats at three
threads and gives there the layout of run f09. Between commit ede3379, at
which the release run r27 rebuilt the signed-off layout of run f07 byte for
byte, and commit 37b5e11 of run f09, no input of the grade's build changed,
and f09 gave the figures of f07 at every stage.

The spread run ``threads1`` of run f13, built at one thread at commit cf1b61d,
is equal byte for byte to run f09 in the netlist and in every DEF as well, so
at one, two and three threads the grade gives one layout.

At commit 8147747, which sets three threads, ``make fast`` (``build/head``)
built the same netlist and every DEF as run f09, byte for byte. The hand-off
views of that build (``make views-fast``, three threads) and those of f09
written at two threads at commit 37b5e11 are equal in every file (LEF,
Liberty, SPEF, netlist and constraints), and their GDS files differ only in
the dates of their library and structure records.

4. Change
=========

The grade's thread count is set to three (``FAST_THREADS`` in ``mk/fast.mk``),
the count of the release runs of ``make signoff``. The layout and the views do
not change. The grade's layout was not compared byte for byte with the DEFs of
runs f07 and r27 themselves.

5. Not checked
==============

Thread counts above three were not built. Two builds at three threads were
compared, so a difference that shows in fewer than one build in two would not
have been seen.