=====================================
Boerne-UCF interface specification
=====================================

.. Ruled banner: interface.rst, ports, registers and cycle behaviour

The block ``ucf`` builds micro-op cache lines from decode groups and serves
lookups from fetch addresses. This document gives everything that is seen at
its ports and registers, cycle by cycle, so that a testbench can be written
from it. Cycles are counted in ``clk``. "Edge k" is the rising ``clk`` edge
that ends cycle k. A transfer on a valid/ready port happens at an edge where
valid and ready are both 1.

1. Ports
========

The table lists every port. Inputs are captured by a register next to the
port, and outputs come from a register, except the clocks, the resets and
``scan_*``.

===================  =====  ======  ============================================
Port                 Dir    Width   Function
===================  =====  ======  ============================================
``clk``              in     1       main clock, 900 MHz
``rst_n``            in     1       ``clk`` domain reset, active low, asynchronous
``pclk``             in     1       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in     1       ``pclk`` domain reset, active low, asynchronous
``dg_valid``         in     1       decode group valid
``dg_ready``         out    1       decode group accepted at the edge
``dg_uop``           in     384     six micro-ops, slot s in bits 64s+63:64s
``dg_slot_valid``    in     6       per-slot valid, thermometer code
``dg_addr``          in     48      byte address of the group's first micro-op
``hint_valid``       out    1       one fusion hint this cycle
``hint_block``       out    42      fetch block address bits 47:6
``hint_bits``        out    64      bit b set where a fused sequence starts at byte b
``lk_valid``         in     1       lookup request valid
``lk_ready``         out    1       lookup accepted at the edge
``lk_addr``          in     48      fetch address of the lookup
``ln_valid``         out    1       lookup result this cycle
``ln_hit``           out    1       the lookup hit
``ln_uops``          out    384     line slots, slot s in bits 64s+63:64s
``ln_len``           out    3       number of valid slots, 1 to 6
``ln_slot_valid``    out    6       per-slot valid of the line
``ln_entry``         out    6       entry offset of the line
``ln_exit``          out    8       exit offset of the line
``psel``             in     1       APB select
``penable``          in     1       APB enable
``pwrite``           in     1       APB write
``paddr``            in     12      APB byte address
``pwdata``           in     32      APB write data
``prdata``           out    32      APB read data
``pready``           out    1       APB ready
``pslverr``          out    1       APB error
``scan_en``          in     1       scan shift enable
``scan_mode``        in     1       scan test mode
``scan_in``          in     32      scan chain inputs
``scan_out``         out    32      scan chain outputs
===================  =====  ======  ============================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. The scan ports
are tied off in the RTL and connected when the chains are stitched.

``dg_slot_valid`` must be one of 000001, 000011, 000111, 001111, 011111 and
111111 when ``dg_valid`` is 1. ``dg_addr[5:0]`` equals the offset field of
micro-op 0. All micro-ops of a group lie in the fetch block
``dg_addr[47:6]``, in increasing offset order with no gap, so that micro-op
s+1 starts at the byte after micro-op s. Only the last valid micro-op of a
group may be a branch with its taken bit set. Inputs outside these rules give
undefined lines but never stop the block.

2. Micro-op format
==================

Each 64-bit micro-op, and each slot of a line, has the fields below.

=======  =========  ============================================================
Bits     Field      Meaning
=======  =========  ============================================================
63:58    ``opc``    operation class (table below)
57       ``tkn``    predicted taken (branches only)
56:52    ``rd``     destination register
51:47    ``rn``     first source register
46:42    ``rm``     second source register
41:12    ``imm``    immediate, 30 bits
11:6     ``len``    length in bytes (1 to 15 for a decoded micro-op)
5:0      ``off``    byte offset of the first byte in its fetch block
=======  =========  ============================================================

The operation classes that the block distinguishes are listed below. Every
other value is an ordinary operation, never fused and never a branch.

=====  ===========  ============================================================
Value  Name         Meaning
=====  ===========  ============================================================
0x01   ``ALU``      register ALU operation, ``rd = rn op rm``
0x02   ``ADDI``     add immediate, ``rd = rn + imm``
0x03   ``SHIFT``    shift by immediate, ``rd = rn << imm``
0x04   ``CMP``      compare, sets flags
0x05   ``TST``      test, sets flags
0x06   ``BCC``      conditional branch (branch unit)
0x07   ``B``        unconditional direct branch (branch unit)
0x08   ``ADRP``     page address, ``rd = page + imm``
0x09   ``MOVZ``     move wide with zero
0x0A   ``MOVK``     move wide with keep
0x0D   ``BR``       indirect branch (branch unit)
0x20   ``CMPBR``    fused compare and branch (branch unit)
0x21   ``TSTBR``    fused test and branch (branch unit)
0x22   ``ADRADD``   fused page address and add
0x23   ``SHFALU``   fused shift and ALU operation
0x24   ``CONST2``   fused two-op constant
0x25   ``CONST3``   fused three-op constant
=====  ===========  ============================================================

A branch unit is a single micro-op or fused unit whose class is ``BCC``,
``B``, ``BR``, ``CMPBR`` or ``TSTBR``. A group ends with a taken branch when
its last valid micro-op is a branch unit with ``tkn`` = 1.

3. Fusion
=========

3.1 Kinds
---------

A candidate is two or three micro-ops that are adjacent in program order
(section 4.1). The five kinds and their conditions are given below, where a,
b and c are the micro-ops in order. Each kind has an enable bit in
``FUSE_EN`` (section 8).

====  ================  =====================  ==================================
Kind  Name              Classes                Condition
====  ================  =====================  ==================================
0     compare-branch    ``CMP`` or ``TST``,    none
                        ``BCC``
1     page-add          ``ADRP``, ``ADDI``     b.rd = a.rd and b.rn = a.rd
2     shift-ALU         ``SHIFT``, ``ALU``     b.rm = a.rd and b.rd = a.rd
3     constant pair     ``MOVZ``, ``MOVK``     b.rd = a.rd
4     constant triple   ``MOVZ``, ``MOVK``,    b.rd = a.rd and c.rd = a.rd
                        ``MOVK``
====  ================  =====================  ==================================

3.2 Merged fields
-----------------

A fused unit occupies one slot. Its fields are merged as follows, where
``first`` and ``last`` are its first and last micro-op.

==========  ====================================================================
Field       Value
==========  ====================================================================
``opc``     ``CMPBR`` (a is ``CMP``), ``TSTBR`` (a is ``TST``), ``ADRADD``,
            ``SHFALU``, ``CONST2`` or ``CONST3``, by kind
``tkn``     last.tkn
``rd``      last.rd
``rn``      first.rn
``rm``      b.rn for shift-ALU, first.rm otherwise
``imm``     pairs: {a.imm[14:0], b.imm[14:0]}; triple: {a.imm[9:0],
            b.imm[9:0], c.imm[9:0]}
``len``     sum of the micro-ops' ``len`` fields
``off``     first.off
==========  ====================================================================

A single micro-op is placed in its slot unchanged. An empty slot is all zero.

4. Line building
================

4.1 Window and line cut
-----------------------

The scan window holds two groups, the older group O and the newer group N,
and advances by one group every cycle, taking an empty group when no group
was accepted. Let nO and nN be their numbers of valid micro-ops (nN = 0 when
N is empty) and t the number of O's leading micro-ops that the previous line
took (0 when the previous cycle cut no line from N's ops).

N follows O in sequence when both are non-empty, O does not end with a taken
branch, and N's ``dg_addr`` equals O's end address,
``{O.addr[47:6], 6'b0} + last.off + last.len`` for O's last valid micro-op.

In each cycle with O non-empty and t < nO, exactly one line is cut:

1. The op list is O[t .. nO-1], followed by N[0 .. nN-1] when N follows O in
   sequence. The window depth W = 10 bounds the list to the window's first W
   slots, O[0..5] and N[0 .. W-7], so at most four micro-ops of N are seen.
2. Selection walks the op list from its start. At position i it takes the
   constant triple at i if kind 4 is enabled and matches, else a pair of an
   enabled kind at i if one matches, else the single micro-op at i, and then
   goes on after the unit taken. This is earliest-first selection.
3. Placement walks the units in order with a slot counter s, starting at 0.
   A branch unit with s < 4 sets s to 4 and leaves the skipped slots empty.
   If s = 6 the line ends, otherwise the unit goes to slot s and s grows by
   one. At most two branch units fit, in slots 4 and 5.
4. t for the next cycle is the number of N's micro-ops in placed units.

Each candidate is matched with the ``FUSE_EN`` value seen in the cycle in
which the group of its last micro-op is in F1, so an enable change applies
to candidates whose last group reaches F1 after it.

When O is empty, or t = nO, no line is cut and the next t is 0. A micro-op of
O that is not placed is not cached. Each accepted group is therefore the older
group exactly once.

4.2 Line fields
---------------

=================  =============================================================
Field              Value
=================  =============================================================
set                O.addr[13:6]
tag                O.addr[47:14]
entry              O[t].off
exit               byte after the last placed micro-op, counted from O's block
                   base: last.off + last.len, plus 64 when that micro-op is in
                   N and N's block differs from O's
len                number of placed units, 1 to 6
slot valid         bit s set where slot s holds a unit
slots              the units, merged as in section 3.2
=================  =============================================================

4.3 Fusion hint
---------------

A hint bit marks a fused unit that was placed in a line, at the ``off`` of its
first micro-op, in the block of that micro-op. The hints of consecutive
groups of one block are collected. Group G's block ends in the cycle in which
G is the older group if N is empty, N does not follow G in sequence, or N's
block differs from G's. In that cycle the collected bits of the block, with
those of G, are emitted and the collection is cleared. A hint is emitted for
every block end, also when no bit is set and also when G gave no line.

4.4 Fill timing
---------------

A group accepted at edge a is in the F1 register in cycle a+1, is the newer
group in cycle a+2, and is the older group in cycle a+3, when its line is cut
and its block may end. The line is in the F4 register in cycle a+5 and enters
the fill queue at edge a+5. A hint for a block that ends in cycle a+3 is on
``hint_*`` in cycle a+5, with ``hint_valid`` = 1 for that cycle alone. In
every other cycle ``hint_valid``, ``hint_block`` and ``hint_bits`` are 0.

5. Fill queue and array writes
==============================

The fill queue holds up to 64 lines in order. A line in F4 at edge e enters
the queue when the queue holds fewer than 64 lines in cycle e, counted before
any read at that edge. Otherwise it is dropped and counted in ``DROPS``.

Behind the queue are two registers in line, the read register A and the
staging register B. At each edge, in this order of decision:

- B writes to the arrays if it holds a line, the lookup register L1 is empty
  in that cycle, and no invalidation sweep is armed or running.
- A moves into B if A holds a line and B is empty or writes at this edge.
- The queue head is read into A if the queue holds a line (counted before
  the write of that edge) and A is empty or moves into B at this edge.

A line read into A at edge e is in A in cycle e+1. A write at edge e puts
the line into the way that the replacement state names for its set in cycle
e, with valid = 1 and the line fields of section 4.2. A lookup that reads the
set at edge e+1 or later sees the line. The write of one way leaves the other
ways untouched.

6. Lookup
=========

A lookup is accepted at edge n when ``lk_valid`` and ``lk_ready`` are 1. Its
set index is ``lk_addr[13:6]``, its tag ``lk_addr[47:14]`` and its entry
offset ``lk_addr[5:0]``. It is in L1 in cycle n+1, the arrays read the set at
edge n+1, and its result is on ``ln_*`` in cycle n+3, with ``ln_valid`` = 1
for that cycle alone.

A way hits when its valid bit is 1 and its tag and entry offset equal the
lookup's. When several ways hit, the lowest-numbered way is returned. On a
hit, ``ln_hit`` = 1 and the other fields are the line's. On a miss,
``ln_hit`` = 0 and ``ln_uops``, ``ln_len``, ``ln_slot_valid``, ``ln_entry``
and ``ln_exit`` are 0. With ``ln_valid`` = 0 every ``ln_*`` output is 0.

A lookup does not search the fill queue, A or B: a line that is not yet
written misses. A lookup that reads a set at the same edge at which a fill
could have written it always wins, because the fill waits.

7. Replacement
==============

Each set has a tree pseudo-LRU state of three bits, b0 (root), b1 (ways 0
and 1) and b2 (ways 2 and 3), all 0 after reset. The victim is way
``b1 ? 1 : 0`` when b0 = 0, and way ``b2 ? 3 : 2`` when b0 = 1. Touching way
w sets b0 to 1 for w < 2 and to 0 otherwise, sets b1 to 1 for w = 0 and to
0 for w = 1, and sets b2 to 1 for w = 2 and to 0 for w = 3. The other bits
keep their values.

A hit touches its way at edge n+2. A fill touches the way that it writes at
its edge. When both fall on one set at one edge, the hit is applied first and
then the fill. The fill's victim is taken from the state before that edge.

8. APB registers
================

The register block follows APB3 in the ``pclk`` domain. Addresses are byte
addresses, bits 1:0 are ignored.

=======  ============  ====  ==========  ==========================================================
Offset   Name          Type  Reset       Function
=======  ============  ====  ==========  ==========================================================
0x000    ``ID``        RO    0x55434601  block identifier
0x004    ``FUSE_EN``   RW    0x0000001F  bit k enables fusion kind k, bits 31:5 read 0
0x008    ``CTRL``      WO    0           writing 1 to bit 0 starts an invalidation sweep, reads 0
0x00C    ``STATUS``    RO    -           bit 0 ``clk`` domain in reset, bit 1 sweep running, bits 31:2 read 0
0x010    ``GROUPS``    RO    0           decode groups accepted
0x014    ``LINES``     RO    0           lines cut
0x018    ``DROPS``     RO    0           lines dropped at a full queue
0x01C    ``FUSED``     RO    0           fused units placed in lines
0x020    ``OPS``       RO    0           micro-ops placed in lines, a fused pair as two
0x024    ``LOOKUPS``   RO    0           lookups accepted
0x028    ``HITS``      RO    0           lookups that hit
0x02C    ``FILLS``     RO    0           lines written to the arrays
=======  ============  ====  ==========  ==========================================================

Any other offset returns ``pslverr`` = 1 and ``prdata`` = 0, and a write
there changes nothing. A write to a read-only register changes nothing and
gives no error. The counters are 32 bits and wrap, and are reset by ``rst_n``, not by
``presetn``. ``GROUPS`` and ``LOOKUPS`` count at the
accepting edge. ``LINES``, ``FUSED`` and ``OPS`` count a line at the edge at
which it leaves F4, whether it enters the queue or is dropped, and ``DROPS``
counts at that edge too. ``HITS`` counts at edge n+2 of a lookup, and
``FILLS`` at the write edge. ``STATUS`` bit 1 is 1 while a sweep is armed or
running, including the sweep after reset. Bit 1 is also 1 while the ``clk``
domain is in reset. Bit 1 reads 1 from the first
transfer that starts after a ``CTRL`` write of 1 completes until that sweep
has ended. A ``CTRL`` command written while the previous sweep request's
handshake is open is held, and its request rises when that handshake has
ended, 6 ``pclk`` edges after the previous request rose, so that no command
is lost. The ``clk`` reset state behind
``STATUS`` bit 0 changes at the edge at which the ``clk`` registers take
their reset values, and again at the edge that ends the last reset cycle.
``prdata`` is 0 when a write completes.

8.1 Transfer timing
-------------------

Inputs are registered, so the block sees a setup phase one ``pclk`` cycle
late. Every transfer has one wait state at least: ``pready`` is 0 in the
first access cycle. For every transfer but a counter read, ``pready`` is 1
in the second access cycle, and a write takes effect at the edge that ends the
first access cycle. ``pready``, ``pslverr`` and ``prdata`` are 0 in every
cycle in which ``pready`` is 0.

A counter read takes a snapshot of all eight counters in the ``clk`` domain
over a four-phase request and acknowledge handshake, and returns the read
counter from it. The request is raised at the edge that ends the first access
cycle, once the acknowledge seen in ``pclk`` is 0. The ``clk`` side copies the
counters at the edge after it sees the request and raises the acknowledge at
that edge. ``pready`` rises at the ``pclk`` edge after the acknowledge is seen,
and the request falls at that edge. The counters copied are their values
before that edge's increments.

A ``CTRL`` write of 1 raises the sweep request over the same handshake, at
the edge that ends the first access cycle. The ``clk`` side raises the sweep
acknowledge at the edge after it sees the request, and lowers it at the edge
after it sees the request low. The acknowledge is 0 while the ``clk`` domain
is in reset. The request falls at the ``pclk`` edge after the acknowledge is
seen.

8.2 Synchronizers
-----------------

Every signal that crosses between ``clk`` and ``pclk`` goes through two flops
of the receiving clock. A change in one domain at an edge is seen by the
other domain's logic in the cycle after its second flop takes it, so two or
three receiving edges later. The crossings are ``FUSE_EN`` (quasi-static),
the sweep request (held until its acknowledge is seen, so that a ``pclk``
reset alone never starts a sweep), the snapshot request, and, into ``pclk``, the
snapshot acknowledge, ``clk`` in reset and sweep running. The snapshot
counters cross as held data qualified by the acknowledge.

9. Invalidation sweep
=====================

The tag macros power up with random contents, and a sweep writes valid = 0 to
all four ways of set k at its k-th edge, k = 0 to 255. A sweep follows every
``clk`` reset, and the ``CTRL`` command starts one.

After reset, let R be the first cycle out of reset. The sweep writes set k at
edge R+k, and ``dg_ready`` and ``lk_ready`` are 1 from cycle R+256.

For a command, let S be the cycle in which the synchronized request is first
seen high, for a held command (section 8) after its request has risen.
``dg_ready`` and ``lk_ready`` are 0 from cycle S+1. The sweep is armed from
cycle S+1, so a fill can still be written at edge S. At edge S+1 the fill
path is emptied: F1, both window groups, t, the hint collection, F3, F4, the
fill queue, A and B. Lines in F3 or F4 at that edge are discarded and not
counted. The sweep writes set k at edge S+2+k, and both ready
signals are 1 again from cycle S+258. No fill is written at edges S+1 to
S+257. Lookups accepted up to edge S finish normally. A command seen while a
sweep is armed or running, or in reset, is ignored. The replacement state and
the counters are kept.

10. Resets
==========

Both resets are asynchronous at the pins, synchronized inside and applied
synchronously. The cycle counts and minimum reset lengths of sections 8 to 10
hold for ``clk`` from 770 to 900 MHz and ``pclk`` from 96 to 100 MHz. Other
frequencies are outside this specification.

10.1 ``rst_n``
--------------

``rst_n`` passes three ``clk`` flops. When ``rst_n`` falls, ``dg_ready`` and
``lk_ready`` are 0 from the cycle after the second flop shows it, and the rest
of the ``clk`` domain is reset one cycle later, so no transfer is accepted by
logic that is in reset. A group or lookup accepted at the last edge before
that is lost, with no line, hint or result. While in reset every ``clk``
register holds its reset value: all pipeline stages empty, queue empty,
replacement state 0, counters 0, ``hint_*`` and ``ln_*`` 0. Snapshot data is
not reset.

The ``pclk`` domain keeps working. ``STATUS`` bit 0 shows the ``clk`` reset.
A counter read that starts while that bit is seen as 1 ends with ``pslverr``
= 1. A counter read that is waiting when the reset is seen ends with
``pslverr`` = 1, unless the acknowledge was seen first or in the same
``pclk`` cycle, when it returns the snapshot taken before the reset. A
counter read that ends with ``pslverr`` = 1 completes in its second access
cycle, or for a waiting read in the cycle after the reset is seen, with
``prdata`` = 0.

``rst_n`` must be low for at least 32 ``clk`` cycles (35.6 ns). That covers
the three synchronizer flops, the one-cycle reset of the pipeline, and more
than two ``pclk`` periods, so that the ``pclk`` side sees the reset and the
handshake state on both sides is cleared. ``clk`` must run during reset. The
block is ready 256 cycles after the reset ends (section 9).

10.2 ``presetn``
----------------

``presetn`` passes three ``pclk`` flops in the same way: the APB output
registers are reset one cycle before the register logic, so a transfer never
completes into logic that is in reset. ``FUSE_EN`` returns to 0x1F, a
waiting counter read is abandoned with no response, and ``presetn`` never
starts a sweep. A transfer that the master ends while ``presetn`` is low may
still complete, and a write take effect, until the reset reaches the register
logic. The master must end a transfer that was open when ``presetn`` fell
before ``presetn`` rises, because the block answers a transfer that is still
held after the release, with up to two extra wait states. The ``clk`` domain
keeps working, and sees the new ``FUSE_EN`` through its synchronizers. ``presetn``
must be low for at least 4 ``pclk`` cycles (40 ns), which covers the
synchronizer, the one-cycle reset and the fall of the snapshot request.

11. Conflicts and their outcome
===============================

The table gives the outcome wherever two requests meet on one address or
resource.

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
fill and lookup on the arrays' one port    the lookup reads, the fill waits in B
fill and lookup to one set, fill first     a lookup that reads at a later edge
                                           sees the line
two ways hit                               the lowest-numbered way is returned
a line still in the queue, A or B          the lookup misses
the same line built twice                  each copy is written to its own
                                           victim way; lookups return the
                                           lowest way
hit and fill touch one set at one edge     hit first, then fill
counter read while counting                the snapshot holds the values before
                                           the copying edge
a full queue                               the line in F4 is dropped and counted
a sweep command during a sweep or reset    ignored
=========================================  =====================================
