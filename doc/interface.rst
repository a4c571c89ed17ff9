===============================================================================
Honesty-JTB Interface Specification
===============================================================================

1 Interfaces
===============================================================================

The tape builder takes structural indexes on a 288-bit AXI4-Stream and sends
the tape on a 512-bit AXI4-Stream, patch records on a 128-bit AXI4-Stream and
string and number offsets on two 64-bit valid and ready links. A request and
acknowledge register port in a separate clock domain carries configuration,
status and counters. The ports of an interface share its prefix.

Handshakes follow AXI4-Stream. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both 1. A valid output, once raised, stays
raised with its payload unchanged until the transfer, except when the core
reset withdraws it (section 8). Data and handshake outputs are driven directly
by flops.

2 Ports
===============================================================================

2.1 Core clock and index stream
-------------------------------------------------------------------------------

The core clock, its reset and the index input are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``clk``             in   1      Core clock, 850 MHz
``rst_n``           in   1      Core reset, active low, synchronized inside
``s_idx_tdata``     in   288    Eight index lanes (section 3.1)
``s_idx_tvalid``    in   1      Beat valid
``s_idx_tready``    out  1      Beat accepted, driven directly by a flop
``s_idx_tlast``     in   1      Beat ends a document
==================  ===  =====  ==============================================

2.2 Tape and patch records
-------------------------------------------------------------------------------

The two output streams to DMA are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``m_tape_tdata``    out  512    Eight tape entries (section 4.2)
``m_tape_tkeep``    out  64     Byte enables, 8 for each entry
``m_tape_tlast``    out  1      Last beat of a document
``m_tape_tvalid``   out  1      Beat valid
``m_tape_tready``   in   1      Beat accepted
``m_patch_tdata``   out  128    Patch record (section 5)
``m_patch_tvalid``  out  1      Record valid
``m_patch_tready``  in   1      Record accepted
==================  ===  =====  ==============================================

2.3 Descriptor links
-------------------------------------------------------------------------------

The two links have the same ports, with *N* equal to 0 or 1.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``m_descN_data``    out  64     Two byte offsets, first at [31:0], second at
                                [63:32]
``m_descN_keep``    out  2      Bit 0 first offset valid, bit 1 second offset
                                valid
``m_descN_last``    out  1      Last transfer of a document on this link
``m_descN_valid``   out  1      Transfer valid
``m_descN_ready``   in   1      Transfer accepted
==================  ===  =====  ==============================================

2.4 Register port
-------------------------------------------------------------------------------

The register port runs on ``reg_clk``, which is asynchronous to ``clk``.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``reg_clk``         in   1      Register clock, 100 MHz
``reg_rst_n``       in   1      Register reset, active low, synchronized
                                inside
``reg_req``         in   1      Access request
``reg_we``          in   1      1 for a write, 0 for a read
``reg_addr``        in   16     Byte address, bits [1:0] ignored
``reg_wdata``       in   32     Write data
``reg_ack``         out  1      Access complete, 1 for one cycle
``reg_rdata``       out  32     Read data, valid while ``reg_ack`` is 1
==================  ===  =====  ==============================================

2.5 Scan
-------------------------------------------------------------------------------

The scan ports are listed below. Chain 0 holds the ``reg_clk`` flops and chains
1 to 15 the core flops.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``scan_en``         in   1      Shift enable, and test enable of every clock
                                gate
``scan_in``         in   16     Chain inputs
``scan_out``        out  16     Chain outputs, 0 in the RTL, stitched after
                                placement
==================  ===  =====  ==============================================

In functional mode ``scan_en`` must be 0.

3 Index stream
===============================================================================

3.1 Lanes and classes
-------------------------------------------------------------------------------

Lane *i* (0 to 7) of a beat carries a 32-bit byte offset at [36\ *i*\ +31:36\
*i*] and a 4-bit class at [36\ *i*\ +35:36\ *i*\ +32]. The classes are given
below.

========  ================  ===========  ==========
Code      Class             Tape entry   Descriptor
========  ================  ===========  ==========
0         empty lane        no           no
1         ``{`` open        yes          no
2         ``}`` close       yes          no
3         ``[`` open        yes          no
4         ``]`` close       yes          no
5         ``:`` colon       no           no
6         ``,`` comma       no           no
7         string            yes          yes
8         number            yes          yes
9         true              yes          no
10        false             yes          no
11        null              yes          no
12 to 15  reserved          no           no
========  ================  ===========  ==========

Lanes are taken in order 0 to 7. An empty lane may stand anywhere and is
ignored. The order of tokens in a document is the beat order, then the lane
order. A beat with ``s_idx_tlast`` set ends the document, and it may hold any
number of empty lanes, all eight included. Beats are accepted only while the
input is open (``CORE_STATUS.INPUT_OPEN``).

3.2 Depth
-------------------------------------------------------------------------------

The depth of a token is the number of containers that enclose it. An open at
depth *d* creates stack entry *d*, its matching close also has depth *d*, and
the tokens inside have depth *d*\ +1. The running depth starts at 0 in each
document. It rises by one after an open and falls by one before a close. A
close at depth 0 is an underflow, pops nothing and leaves the depth at 0. Opens
at depth 1,024 or more raise the overflow error. Nesting deeper than 4,095 is
outside the specification.

3.3 Grammar
-------------------------------------------------------------------------------

The expected next token depends on the previous token of the document, as
listed below.

===================================  ======================================
After                                Expected
===================================  ======================================
Document start                       a value
``{``                                a key (string) or ``}``
``[``                                a value or ``]``
A key                                ``:``
``:``                                a value
A complete value inside an object    ``,`` or ``}``
A complete value inside an array     ``,`` or ``]``
A complete value at depth 0          nothing, the document is complete
``,`` inside an object               a key
``,`` inside an array                a value
===================================  ======================================

A value is a string, number, true, false, null, ``{`` or ``[``. A key is a
string that follows ``{`` or a comma inside an object. A complete value is a
scalar that is not a key, or a close.

3.4 Errors
-------------------------------------------------------------------------------

The error flags are given below.

===  ============  ============================================================
Bit  Name          Raised by
===  ============  ============================================================
0    OVERFLOW      An open at depth 1,024 or more
1    UNDERFLOW     A close at depth 0
2    MISMATCH      ``}`` closing an array or ``]`` closing an object, which
                   still closes the container
3    SYNTAX        Any other token outside the expected set, a reserved class,
                   an empty document, a token after the root value
4    UNCLOSED      ``s_idx_tlast`` with a depth other than 0
===  ============  ============================================================

A token that meets more than one row raises only the flag of the lowest bit.

A document with an error is an error document. For an error document only the
following is specified.

* The flag of its first error is recorded in ``CORE_STATUS``, and in
  ``FIRST_ERR`` if it is the first error document since the core reset.
* ``ERR_DOC_COUNT`` counts the document once.
* The tape holds one entry for each entry-producing index, with its class and,
  for a scalar, its offset.
* The document ends with ``m_tape_tlast`` and with a last transfer on each
  link.
* The links carry its strings and numbers as section 6 gives.
* No patch record or in-place patch touches a slot of another document.
* The next document is processed correctly.

Counts, indexes, OPEN flags and which records appear are unspecified for an
error document. An underflow close never produces a patch.

4 Tape
===============================================================================

4.1 Entries
-------------------------------------------------------------------------------

Each entry-producing index gives one 64-bit entry, in document order. The tape
index of an entry is its 0-based position in the document. The entry formats
are given below.

=========  ==========================  ==========================  ===========
Bits       Start (``{``, ``[``)        Close (``}``, ``]``)        Scalar
=========  ==========================  ==========================  ===========
[63:60]    class                       class                       class
[59]       OPEN, 1 for a placeholder   0                           0
[58:32]    element count               element count               0
[31:0]     tape index of the           tape index of the           byte offset
           matching close              matching start
=========  ==========================  ==========================  ===========

A placeholder is a start entry sent while its container was still open. It
holds the class, OPEN = 1 and zeros elsewhere. The element count is the number
of array values or object members directly inside the container (for valid JSON
the commas directly inside plus one, or 0 when empty). It saturates at 2\
:sup:`27`\ -1.

4.2 Tape stream
-------------------------------------------------------------------------------

A beat carries a row of 8 entries. Entry *k* of beat *b* of a document lies at
``m_tape_tdata`` [64\ *k*\ +63:64\ *k*], holds tape index 8\ *b*\ +\ *k* and is
valid when ``m_tape_tkeep`` bytes 8\ *k* to 8\ *k*\ +7 are set. Each document
starts on a new beat. Its last beat has ``m_tape_tlast`` set and
``m_tape_tkeep`` marking entries 0 to *n*\ -1 of that beat, all 64 bytes when
the entry count is a multiple of 8. Every other beat has all 64 bytes kept. A
document without entries is sent as one beat with ``m_tape_tkeep`` = 0 and
``m_tape_tlast`` = 1.

A start entry reaches DMA in one of two ways. It is completed in its tape beat,
or it is a placeholder in its tape beat and one patch record follows. A valid
document always gets its records, because every container closes. Which way a
start takes depends on timing and configuration and is not specified.

4.3 Tape rate
-------------------------------------------------------------------------------

A tape beat is offered as soon as its row is ready, and ``m_tape_tvalid`` never
waits for ``m_tape_tready``. Take a document that nests no deeper than 16
levels, whose ``s_idx_tlast`` beat has been accepted and been followed by 32
cycles in which no descriptor transfer and no patch record waited for ready.
From then on, every beat of that document except the last is offered in the
cycle after the beat ahead of it was accepted, however long ``m_tape_tready``
was 0 before. DMA that raises ``m_tape_tready`` after back-pressure therefore
takes such a document at one beat a cycle. A deeper document needs stack
refills, which can delay its rows further, and the last beat of any document
can wait for its records (section 5, rule 2).

5 Patch records
===============================================================================

A patch record carries one completed start entry. Its fields are given below.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[63:0]     Completed start entry, OPEN = 0
[95:64]    Target tape index, relative to its document
[111:96]   Document number, counted from 0 after the core reset, wrapping
[127:112]  0
=========  ====================================================================

Records obey three order rules.

1. A record is sent only after the tape beat that holds its target placeholder
   has been accepted.
2. The ``m_tape_tlast`` beat of a document is sent only after every record of
   that document has been accepted.
3. Records leave in the order of their closes.

6 Descriptor links
===============================================================================

Strings and numbers are the scalars, in every document and whatever its
grammar. Within a document, scalars are grouped in tape order into pairs
(*s*\ 0, *s*\ 1), (*s*\ 2, *s*\ 3) and so on. Pair *p* goes to link *p* mod
2, with link 0 first in each document, as a transfer with the first offset at
[31:0], the second at [63:32], keep = 11 and last = 0.

At the end of the document, the link that would carry the next pair sends a
last transfer, holding the leftover scalar (keep = 01, offset at [31:0]) or
nothing (keep = 00). The other link sends a last transfer with keep = 00. Each
link thus sends one transfer with last = 1 for each document, and a document
without scalars is still marked on both links. Data bits that keep marks
invalid are not specified.

Inside a document of valid JSON at most 4 scalars arrive in a beat, so the
links do not limit throughput there. The last transfers at each document end
take link cycles too, and a document of *B* beats with more than 4\ *B* - 3
scalars may hold the input. A beat of invalid JSON with more than 4 scalars may
hold the input as well.

7 Register port
===============================================================================

7.1 Protocol
-------------------------------------------------------------------------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable and holds them until the cycle in which ``reg_ack`` is 1. That cycle
completes the access, and ``reg_rdata`` is valid in it (0 for a write).
``reg_ack`` is 1 for one cycle for each access. The master may start the next
access in the cycle after the acknowledge. The access times, counted from the
RTL, are given below.

======================================  =====================================
Access                                  Acknowledge
======================================  =====================================
Any write, a read of a register of the  in the cycle after ``reg_req`` is
``reg_clk`` domain, and a read of an    first seen
unmapped address
Core register read, core running        4 cycles later than a register of the
                                        ``reg_clk`` domain, whatever access
                                        came before
Core register read, core in reset       in the cycle after ``reg_req`` is
                                        first seen, with data 0
======================================  =====================================

Unmapped addresses, including those of the core block from 0x0130 to 0x01FC,
read 0 and ignore writes. Writes to read-only registers are ignored. A write
never sets READ_ABORTED, also while the core is in reset.

7.2 Register map
-------------------------------------------------------------------------------

The registers are listed below. Registers of the core domain are cleared only
by the core reset, and their counters wrap. In stepping C the two marks at
0x0120 and 0x0124 are also cleared by a read (RC, section 7.5). Steppings A and
B are the same at the ports.

=========  ======================  ======  ===========  ============
Address    Name                    Domain  Access       Reset
=========  ======================  ======  ===========  ============
0x0000     ``ID``                  reg     RO           by stepping
0x0004     ``CTRL``                reg     RW           0x0000_4001
0x0008     ``REG_STATUS``          reg     RO, bit 2    0
                                           W1C
0x0100     ``CORE_STATUS``         core    RO           0
0x0104     ``DOC_COUNT``           core    RO           0
0x0108     ``ERR_DOC_COUNT``       core    RO           0
0x010C     ``FIRST_ERR``           core    RO           0
0x0110     ``INDEX_COUNT``         core    RO           0
0x0114     ``ENTRY_COUNT``         core    RO           0
0x0118     ``RECORD_COUNT``        core    RO           0
0x011C     ``STALL_COUNT``         core    RO           0
0x0120     ``PATCH_LATENCY_MAX``   core    RO, RC in C  0
0x0124     ``MAX_DEPTH``           core    RO, RC in C  0
0x0128     ``REFILL_COUNT``        core    RO           0
0x012C     ``SPILL_COUNT``         core    RO           0
=========  ======================  ======  ===========  ============

``ID`` holds a fixed value for each stepping, as given below. The fast grade
at 950 MHz has the function of A and reads A's value, so software tells the
grade from A by the part it is fitted to, not by the register.

=====================  ============
Stepping               ``ID``
=====================  ============
A, B, fast grade       0x4A54_4201
C                      0x4A54_4203
=====================  ============

7.3 Fields
-------------------------------------------------------------------------------

The fields of each register are given below. Bits not listed read 0.

=====================  =======  ==============================================
Register               Bits     Field
=====================  =======  ==============================================
``CTRL``               [0]      ENABLE, input accepted when 1
``CTRL``               [14:8]   DRAIN_LEVEL in rows, read back as written. The
                                core uses 1 for 0 and 120 for any value
                                above 120. From 16 up, the reset value 64
                                among them, the setting does not lower the
                                input rate: the closes of drained starts
                                then make at most 16 records in any
                                DRAIN_LEVEL cycles, and the record path
                                passes one a cycle. Below 16 the input can
                                be held on documents whose closes make more
                                than one record a cycle
``REG_STATUS``         [0]      CORE_IN_RESET, the core reset synchronized
                                into ``reg_clk``, live
``REG_STATUS``         [1]      CONFIG_PENDING, an update not yet taken by the
                                core (section 7.4)
``REG_STATUS``         [2]      READ_ABORTED, sticky, set when a core register
                                read was answered with 0 because the core was
                                in reset, cleared by writing 1
``CORE_STATUS``        [4:0]    Error flags of section 3.4, sticky. An error
                                document sets the flag of its first error and
                                may set those of its later errors
``CORE_STATUS``        [8]      INPUT_OPEN, configuration loaded, ENABLE = 1
                                and the register side out of reset
``CORE_STATUS``        [9]      CONFIG_LOADED, a configuration copy loaded
                                since the last reset of either domain
``DOC_COUNT``          [31:0]   Documents ended, counted as their
                                ``s_idx_tlast`` beat leaves the grammar check,
                                the third front-end stage after the input
                                buffer
``ERR_DOC_COUNT``      [31:0]   Error documents, counted with ``DOC_COUNT``
``FIRST_ERR``          [15:0]   Document number of the first error document
                                since the core reset
``FIRST_ERR``          [20:16]  Its first error flag, one-hot in the bit order
                                of section 3.4
``FIRST_ERR``          [31]     Valid
``INDEX_COUNT``        [31:0]   Non-empty lanes, counted as their beat leaves
                                the two-entry input buffer, low 32 bits
``ENTRY_COUNT``        [31:0]   Tape entries sent
``RECORD_COUNT``       [31:0]   Patch records sent
``STALL_COUNT``        [31:0]   Cycles with ``s_idx_tvalid`` = 1 and
                                ``s_idx_tready`` = 0 while the input is open
``PATCH_LATENCY_MAX``  [7:0]    Largest uncontended patch latency in cycles,
                                since the core reset (A, B) or since the
                                last answered read (C)
``MAX_DEPTH``          [11:0]   Deepest running depth seen, since the core
                                reset (A, B) or since the last answered read
                                (C)
``REFILL_COUNT``       [31:0]   Stack refills
``SPILL_COUNT``        [31:0]   Beats that spilled
=====================  =======  ==============================================

A read of any core register is captured at the fourth ``clk`` edge after the
``reg_clk`` edge that samples the request, and returns the value that the
register held before that edge. A counter takes in an event at the ports at
the 2nd (``STALL_COUNT``, ``ENTRY_COUNT``, ``RECORD_COUNT``), 3rd
(``INDEX_COUNT``) or 6th (``DOC_COUNT``, ``ERR_DOC_COUNT``) ``clk`` edge after
the edge that samples it, the last three while the front end is not held, so a
read captured at the next edge or later returns it. A stalled cycle is sampled
at the edge that ends it.

Patch latency is counted from the edge at which the input beat of a close is
accepted to the edge at which its start entry is merged in staging, written to
its bank, merged into a draining row, or becomes valid in the ``m_patch``
output register. Only patches without contention update ``PATCH_LATENCY_MAX``,
and its limit is 10 cycles. The *Honesty-JTB Specification and Plan*, section
9.7, derives the bound and defines contention.

7.4 Configuration transfer
-------------------------------------------------------------------------------

``CTRL`` lives in the ``reg_clk`` domain, and the core works from a copy of
ENABLE and DRAIN_LEVEL. The register side sends an update after each ``CTRL``
write, after a reset of the register side and when the core requests one. It
sends a new update only after the previous one was acknowledged. After the core
reset the core requests a copy until it has loaded one, and the copy does not
depend on the number of writes before the reset. The core loads only an update
sent after its reset has ended. An update that reaches the core during the
reset or in the two ``clk`` cycles after it is acknowledged but not loaded, and
the register side then answers the request with the current ``CTRL``.
``CONFIG_PENDING`` is 1 from a ``CTRL`` write, a register reset or a request of
the core until the core has loaded the update that answers it.

7.5 Clear-on-read marks (stepping C)
-------------------------------------------------------------------------------

In stepping C, ``PATCH_LATENCY_MAX`` and ``MAX_DEPTH`` are high-water marks
that clear on read. A read returns the largest sample since the previous
answered read of the same register, or since the core reset if there was
none. Each mark follows its own reads alone, and writes to either are ignored.

Every ``clk`` cycle gives each mark a sample, and the mark rises to the sample
when the sample is larger. The samples are given below.

=======================  ====================================================
Mark                     Sample of a cycle
=======================  ====================================================
``PATCH_LATENCY_MAX``    The latency of a patch without contention that
                         completes in the cycle, or 0 when none does
``MAX_DEPTH``            The largest running depth within the beat that
                         reaches the depth stage in the cycle, from the depth
                         before its first lane and after each lane. With no
                         new beat the sample of the last beat is held, and it
                         is 0 after the core reset
=======================  ====================================================

A read is captured at one edge of ``clk``, at which the core loads the value
for the register side. The read returns the mark as it stood before that edge,
and at the same edge the mark restarts from the sample of that cycle. A sample
that arrives in the capture cycle is therefore not in the value returned, but
it opens the next interval, so no sample is lost between two answered reads.

The request crosses into ``clk`` on a two-stage synchronizer and is registered
once more before the load, so the capture edge is the fourth ``clk`` rising
edge after the ``reg_clk`` edge that samples the request. In silicon the first
stage can resolve a cycle late, which moves the capture to the fifth edge. A
simulation of the RTL always shows the fourth. A beat accepted on ``s_idx`` at
a ``clk`` edge gives the ``MAX_DEPTH`` sample of the cycle that ends at the
fourth edge after it, while the front end is not held. A patch that
completes at a ``clk`` edge gives the ``PATCH_LATENCY_MAX`` sample of the
cycle that ends at the third edge after it.

Note that the held depth sample is the restart value of a read taken while the
input is idle. With no traffic after such a read, the next read of
``MAX_DEPTH`` returns the sample of the last beat (1 after a document ``[1,2]``
sent in one beat), and the next read of ``PATCH_LATENCY_MAX`` returns 0.

The cases that meet on a mark and their outcomes are given below.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
New maximum in the capture cycle            The read returns the mark before
                                            it. The mark restarts from the new
                                            maximum, and the next read returns
                                            it or a larger sample.
Two reads of one mark back to back          The first returns the peak. The
                                            second returns the restart value
                                            of the first capture, raised by
                                            any sample after it.
Read of one mark while the other updates    The other mark is not changed and
                                            keeps every sample.
Read while the core is in reset, answered   Clears nothing.
with 0 and READ_ABORTED
Register reset in any ``reg_clk`` cycle     The core captures the read, and
from the request to the acknowledge         the mark restarts, before the
                                            synchronized reset acts. Whether
                                            the read is answered or dropped
                                            follows from the cycle, as given
                                            below.
Core reset in any cycle of the read         The access completes as in section
                                            9. It returns the value where the
                                            core reset acts after the capture
                                            edge, and 0 with READ_ABORTED
                                            where it acts at that edge or
                                            before. The core reset clears both
                                            marks, so the next read returns
                                            the peak since the reset.
==========================================  ==================================

A register reset during a read of a mark is placed by the ``reg_clk`` rising
edge at which ``reg_rst_n`` is first sampled low. Edges are counted from the
one that samples the request, edge 0. The core captures the read within five
``clk`` cycles after edge 0 (5.9 ns), ahead of edge 1. The acknowledge, raised
at the capture, crosses back on a two-stage synchronizer, and ``reg_ack`` rises
at edge 4. The register reset passes its own two-stage synchronizer and clears
the register side at the second edge after it is first sampled. The outcome
for each edge is given below.

=============  ===========  ==============================  ==================
First sampled  Reset acts   Read                            Next read of the
low at edge    at edge                                      mark returns
=============  ===========  ==============================  ==================
0              2            Dropped                         Peak since the
                                                            capture
1              3            Dropped                         Peak since the
                                                            capture
2              4            Dropped, ``reg_ack`` due at     Peak since the
                            edge 4 is not given             capture
3              5            Answered at edge 4 with the     Peak since the
                            peak                            capture
4              6            Answered at edge 4 with the     Peak since the
                            peak                            capture
=============  ===========  ==============================  ==================

The mark restarts at the capture in every row, so a peak is never kept for the
next read. The loss of a captured peak at a register reset is a limit of
stepping C. Restoring the peak would need comparators that the spare cells of
the ECO cannot supply.

8 Resets
===============================================================================

8.1 Minimum lengths
-------------------------------------------------------------------------------

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time relative
to their clocks. ``rst_n`` must stay low for at least 100 ns with ``clk``
running, and ``reg_rst_n`` for at least 100 ns with ``reg_clk`` running. Both
may be low at the same time. The *Honesty-JTB Specification and Plan*, section
4.3, derives the length.

8.2 Core reset alone
-------------------------------------------------------------------------------

The core reset takes effect within four ``clk`` cycles after ``rst_n`` falls,
and transfers may still complete in those cycles. From then on all core
registers, queues, the window and the counters are cleared, and anything in
flight is lost, including a document that was partly sent. After the reset the
core requests a fresh configuration copy, and the input stays closed until it
is loaded. The register side keeps running. The copy that the core loads is
sent after the reset has ended and carries the latest ``CTRL`` value, so the
input stays closed while ``reg_clk`` is stopped.

8.3 Register reset alone
-------------------------------------------------------------------------------

The ``reg_clk`` registers return to their reset values, and a pending access is
dropped without an acknowledge. The core keeps running and draining, but its
input closes while the register side is in reset and stays closed until the
update sent after that reset has been loaded. That update carries the reset
value of ``CTRL``, so ENABLE is 1 and DRAIN_LEVEL is 64 afterwards. A request
still held when the reset ends is taken as a new access.

8.4 Ports during and after each reset
-------------------------------------------------------------------------------

What each port shows is given below. Payload outputs are not specified while
their valid signal is 0.

==================  ================================  ============================
Port                Core reset                        Register reset
==================  ================================  ============================
``s_idx_tready``    0 during the reset, and after it  0 during the reset, and
                    until INPUT_OPEN is 1             after it until INPUT_OPEN
                                                      is 1
``m_tape_tvalid``   0 during the reset, and after it  unaffected
                    until the first beat of a new
                    document is ready
``m_patch_tvalid``  0 during the reset, and after it  unaffected
                    until a record is ready
``m_descN_valid``   0 during the reset, and after it  unaffected
                    until a transfer is ready
``reg_ack``,        unaffected, and a core register   0 during the reset. An
``reg_rdata``       read is answered with 0 and       access raised in the first
                    READ_ABORTED                      cycle after the reset is
                                                      acknowledged once the
                                                      synchronized reset has
                                                      ended
``REG_STATUS``      CORE_IN_RESET is 1 from two or    0 during the reset
                    three ``reg_clk`` cycles after
                    the reset starts until as long
                    after it ends
``CORE_STATUS``     0 during the reset                CONFIG_LOADED and
                                                      INPUT_OPEN are 0 until the
                                                      update after the reset is
                                                      loaded
==================  ================================  ============================

When both resets are asserted together, each behaves as it does alone. After
both end, the core loads one copy, which holds the reset value of ``CTRL`` or a
later write.

9 Colliding requests
===============================================================================

The outcome is given below wherever two requests can meet on one address or
resource. Where the order is free, either order is correct and a testbench must
accept both.

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Two register accesses                  Cannot overlap, because the master holds
                                       an access until its acknowledge.
``CTRL`` write, then a                 Order free. The read shows the core state
``CORE_STATUS`` read                   when the core sampled it, before or after
                                       the update was loaded. Once
                                       CONFIG_PENDING reads 0, a later read
                                       shows the update.
``CTRL`` write while an update is      ``CTRL`` takes the value at once and reads
pending                                it back. The next update leaves when the
                                       pending one is acknowledged and carries
                                       the latest value. A value overwritten in
                                       between may never reach the core, and the
                                       last value always does.
``CTRL`` write while the core is in    Accepted. The core loads the latest value
reset                                  after its reset ends.
Core reset during a configuration      The update is taken or lost. In either
update                                 case the core loads the latest ``CTRL``
                                       value after its reset, and the input
                                       opens only then.
Register reset during a configuration  The register side sends the reset value
update                                 of ``CTRL`` after its reset, and the input
                                       stays closed until the core has loaded
                                       it.
Core register read while the core is   Acknowledged in the next cycle with 0, and
in reset                               READ_ABORTED is set.
Core reset during a core register      Answered with the value if the core
read                                   acknowledge reached the register side
                                       first, otherwise with 0 and READ_ABORTED.
                                       The access always completes.
Register reset during a core register  The access is dropped. The first read
read                                   after the reset returns a current value.
                                       In stepping C a dropped read of a mark
                                       can lose its peak (section 7.5).
READ_ABORTED clear and a new abort     Cannot meet, because an abort happens
                                       only inside a read access.
ENABLE cleared within a document       The input closes once the core loads the
                                       update. The document stays open, beats
                                       already accepted are processed, and it
                                       resumes when ENABLE is 1 again.
DRAIN_LEVEL changed during traffic     Takes effect when loaded. It changes
                                       which starts arrive completed and which
                                       by record, and below 16 (section 7.3)
                                       the input rate.
Tape beats and patch records           Both streams run at the same time. Order
                                       rules 1 to 3 of section 5 hold, and any
                                       other order between them is free.
Records of two documents               In order of their closes. All records of a document precede those of the next.
Link 0 and link 1                      Order between the links is free, within a
                                       document and across documents. Each link
                                       keeps document and pair order.
Links and tape                         Order free.
Last beat of a document and the first  The next document may follow in the next
beat of the next on ``s_idx``          cycle, and it starts a new tape beat.
Counters read one after another        Each read is a separate sample, so values
                                       of different counters need not agree.
``DOC_COUNT`` and the tape             ``DOC_COUNT`` counts in the front end,
                                       ahead of the tape output. While the front
                                       end is held, up to five accepted beats
                                       are not yet counted, two in the input
                                       buffer and one in each of the lane
                                       decode, depth and grammar check stages,
                                       and they are counted once it moves.
Core reset during a tape, record or    The valid output falls without a
descriptor transfer                    transfer, and the partly sent document is
                                       lost.
=====================================  ==========================================
