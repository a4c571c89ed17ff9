=================================================
f14: the grade at three threads
=================================================

1. Cause
========

Commit c8a4879 pinned the grade's layout to two threads (``FAST_THREADS``),
at which runs f05 and f07 were made, while ``make signoff`` builds A, B and C
at the three threads of its release runs. Whether the grade repeats at three
threads, and what layout it gives there, had not been built.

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
header date. Run f14a is also equal byte for byte to run f09, the grade at two
threads, in the netlist and in every DEF from the floorplan to the final
layout. The grade therefore repeats at three threads and gives there the
layout of run f07 that was signed off.

The spread run ``threads1`` of run f13, built at one thread at commit cf1b61d,
is equal byte for byte to run f09 in the netlist and in every DEF as well, so
at one, two and three threads the grade gives one layout.

4. Change
=========

The grade's thread count is set to three (``FAST_THREADS`` in
``mk/fast.mk``), the count of ``make signoff``. The layout does not change,
so the sign-off of run f07 and the release run r27 still stand for it.

5. Not checked
==============

Thread counts above three were not built, and the hand-off views were not
written at three threads and compared with those of two. Two builds at three threads were
compared, so a difference that shows in fewer than one build in two would not
have been seen.
