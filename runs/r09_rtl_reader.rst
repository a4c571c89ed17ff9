======================================
r09: memory of the sign-off RTL reader
======================================

1. Problem
==========

In both whole sign-off runs of the r08b layout the ``rtl`` check failed, because
its RTL reader (a Yosys run with the SystemVerilog frontend ``read_slang``,
then ``flatten`` and ``techmap`` to single-bit gates) was killed by the kernel
at 35 to 38 GB while other checks ran beside it. The machine has 47 GB. The
check's fallback reader (``read_verilog -sv``) stopped on the first class test
of the package. Three attempts followed, each measured with
``scripts/peak_memory.py``, which samples the resident memory of the whole
process tree once a second.

2. Attempt a: the check alone
=============================

The check was run alone on the r08b layout (RTL of the freeze, f411a91) with
nothing else on the machine::

   python3 scripts/peak_memory.py build/rtl-reader/alone.mem -- \
       signoff run signoff/jtb.toml --only rtl --out build/rtl-reader/signoff

It passed, with a peak of 45.4 GB. That leaves under 2 GB for the rest of a
whole run.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1746 s
   16402 of 16402 registers' next states proved equal to the RTL
   877 of 877 outputs proved equal to the RTL
   peak 45396 MiB at 669 s of 1834 s; exit 0

The reader itself held 39 to 45 GB from about 400 s to 960 s, and the command's
own process then held up to 32 GB while it read the reader's output.

3. Attempt b: one module at a time
==================================

``scripts/rtl_reader_memory.py`` copies the check's own reader script
(``rtl/read_slang-written/read.ys`` of its out folder), sets each module as
the top, and runs it under the same sampler with a cap of 20 GB. The table
gives the reader's own peak from its log footer, or the sampled peak where the
cap stopped it. Each module's figure includes its submodules.

=====================  ===================  ========================
Module                 Peak (freeze RTL)    Peak (after the rewrite)
=====================  ===================  ========================
``jtb_bracket_match``  over 20 GB (cap      1.8 GB in 27 s
                       at 146 s)
``jtb_bracket``        over 20 GB (cap      3.7 GB in 64 s
                       at 162 s)
``jtb_tape``           277 MB               not rerun (unchanged)
``jtb_tape_record``    138 MB               not rerun (unchanged)
``jtb_depth``          80 MB                not rerun (unchanged)
``jtb_tape_drain``     74 MB                not rerun (unchanged)
``jtb_router``         70 MB                not rerun (unchanged)
``jtb_grammar``        59 MB                not rerun (unchanged)
``jtb_regs``           52 MB                not rerun (unchanged)
``jtb_tape_buffer``    39 MB                not rerun (unchanged)
``jtb_in``             38 MB                not rerun (unchanged)
``jtb`` (whole RTL)    45.4 GB (attempt a)  4.0 GB in 63 s
=====================  ===================  ========================

The bracket matcher's log shows the cause. Every window slot compare was
written as ``32'(container[k]) % STACK_WINDOW == s`` inside the loops over
slots and lanes, and the reader elaborates each one as its own ``$mod`` cell
(384 in ``jtb_bracket_match``, 32 in ``jtb_bracket``). Its passes run
``techmap`` before any sharing, so each remainder became a full divider of
single-bit gates. Synthesis shares them, which is why it never showed.

The rewrite computes one remainder per lane (``container_slot``,
``depth_slot``) and one per bank (``refill_window_slot``,
``spill_window_slot``) and compares the slot numbers against it. The remainder
stays, since a window of 24 levels is still allowed. The whole RTL then peaks
at 4.0 GB in the same reader script.

4. Attempt c: the fallback reader
=================================

The function results of the package and of the bracket, grammar and record
units are now assigned to the function's name instead of returned, a form that
both readers accept. The fallback reader then gets past the package and stops
at the next construct that it lacks, the package import in a module header
(``jtb_in.sv``, line 6). A scratch copy with the imports moved and the
assertions hidden from it stopped again on a reference into a generate block
(``jtb_router.sv``, line 154). The fallback reader is therefore not a usable
second path for this RTL, and these constructs stay, because the primary
reader and every other tool of the flow accept them.

5. Function kept
================

The rewrite was made after the RTL freeze, because of the check's report. The
testbench passes on it (all seven runs in Verilator). ``make equiv-freeze``
compares the placed netlist of the new RTL with the RTL of the freeze commit,
and ``make equiv`` compares the same netlist with the new RTL. Their results
are given in section 6.

6. Results
==========

Both proofs ran on the netlist after global placement of the new RTL (scan
flops in, chains stitched, ``scan_en`` held at 0), in a scratch build folder at
commit e3be9ae. Both ended with exit 0 and found the netlist equivalent to
the RTL, with registers unpaired.

The table compares synthesis of the two RTL versions.

===============================  ===============  ===============
Figure                           Freeze (r08b)    Rewrite
===============================  ===============  ===============
Cells                            71,462           71,187
Registers                        16,402           16,402
Estimated setup slack (ps)       +46              +28
Reader peak, whole RTL           45.4 GB          4.0 GB
===============================  ===============  ===============

Synthesis shared the dividers before as well, so the small change in cells
comes from a different mapping of the compares. The layout of the new RTL and
its sign-off are recorded in r10.
