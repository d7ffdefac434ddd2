.. ============================================================================
.. specification.rst    design specification of the ucf block
.. ============================================================================

====================================
Boerne-UCF design specification
====================================

1. Design
=========

Boerne-UCF is the micro-op cache and fusion fill unit of one core. It builds
cache lines from the decoders' groups, fusing pairs and triples of micro-ops
on the way, and serves lookups from the branch predictor's fetch addresses to
rename. The block is one flat design named ``ucf`` in ASAP7, with about 50,000
placed cells and 22 SRAM macros. The RTL is SystemVerilog. Synthesis runs in
OpenROAD-flow-scripts, and every later stage is the project's own Tcl.

The main clock ``clk`` runs at 900 MHz (1.111 ns) from the core spine. The
APB clock ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The block
has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz and the scan chains shift.

Everything seen at the ports and registers is defined in the Boerne-UCF
interface specification. Where this document and that one differ, the
interface specification holds.

2. Units
========

Each unit below is one module. Memories, clock gates and synchronizers are
reached only through their wrappers.

=====================  =======================================================
Module                 Function
=====================  =======================================================
``ucf``                top level, port registers, wiring
``ucf_window``         scan window of two groups and the taken count
``ucf_match``          one matcher per candidate start, five fusion kinds
``ucf_select``         earliest-first selection, slot placement, line cut
``ucf_pack``           field merge, W-to-6 crossbar, offsets, hint
``ucf_fill_queue``     64-line queue, data in six macros, metadata in flops
``ucf_fill_write``     port arbitration, staging, victim choice, sweep
``ucf_lookup``         lookup pipeline, tag compare, way select
``ucf_tag_array``      four 256x64 tag macros
``ucf_data_array``     twelve 256x128 data macros
``ucf_replace``        tree pseudo-LRU, 3 bits for each of 256 sets
``ucf_counters``       event counters and snapshot in the ``clk`` domain
``ucf_apb``            APB register block in the ``pclk`` domain
``ucf_sync``           two-flop synchronizer
``ucf_reset_sync``     three-flop reset synchronizer
``ucf_clock_gate``     clock gate with test enable
``ucf_sram_256x128``   data macro wrapper
``ucf_sram_256x64``    tag macro wrapper
``ucf_rf_64x64``       fill queue macro wrapper
=====================  =======================================================

3. Fill path
============

3.1 Stages
----------

A decode group accepted at edge a passes the stages below. The cycles follow
the Boerne-UCF interface specification, section 4.4.

=====  ==========  ===========================================================
Stage  Cycle       Work
=====  ==========  ===========================================================
F1     a+1         decode port register, matching of the group's own
                   candidates and of those that straddle it and the newer
                   group
F2     a+2, a+3    scan window, holding the group as the newer group N and
                   then as the older group O, when selection, slot placement,
                   the line cut, the next taken count and the block end are
                   decided
F3     a+4         field merge, crossbar into six slots, length, slot valid,
                   entry and exit offsets, hint bits
F4     a+5         line and hint registers, with the line entering the fill
                   queue at edge a+5
=====  ==========  ===========================================================

Matcher flags are registered with the window, so no matcher is inside the
selection loop. Each flag uses the ``FUSE_EN`` value of the cycle in which its
last micro-op is in F1.

3.2 Line building
-----------------

The window advances by one group every cycle and takes an empty group when no
group was accepted, so it needs no variable shifter. A line is cut only when
O holds a micro-op that the previous line did not take. The op list is the
untaken part of O, followed by all of N when N follows O in sequence.
Selection is earliest first, and a fused unit takes one slot. A branch unit
that would land in slots 0 to 3 moves to slot 4 and the slots it skips stay
empty, so every line carries a slot valid mask. The micro-ops of N that the
line places become the next taken count t. The exact rules, the merged fields
and the hint are given in the Boerne-UCF interface specification, sections 3
and 4.

The window depth W bounds the op list to the first W of the window's twelve
slots. It was planned at 12, could be set from 8 to 12 after the trial
synthesis, and is 10 (section 13). A line can then take at most four
micro-ops of the newer group, which still covers every candidate that
straddles the two groups.

3.3 Fill queue and staging
--------------------------

The fill queue holds up to 64 lines in order. The 384 data bits of a line are
split over six 64x64 register file macros, one for each slot, with both macro
clocks tied to ``clk``. The metadata of each entry is kept in flops, 65 bits
for every entry: set and tag 42, entry 6, exit 8, length 3 and slot valid 6.
A line that leaves F4 into a full queue is dropped and counted, because a
skipped fill costs only a later miss while a held decoder costs the core.
``dg_ready`` is therefore never low for a full queue.

Behind the queue are the read register A and the staging register B. The
head line is read ahead into A and moved on into B, so that it waits at the
arrays and the write is decided from L1 alone, never from a port input. B
drives the array macros' inputs and writes tag and data of the victim way in
one cycle, without a probe, at any edge at which L1 is empty and no sweep is
armed or running. Lookups therefore have priority on the arrays' single port.

The victim way is not read from the 256 sets when B writes. When a line moves
from A into B, the three replacement bits of its set are copied into a
register beside the state, and every later hit or fill to that set updates
the copy as it updates the state. The copy thus equals the state of B's set
at the write, and the victim leaves a register. The 256-to-1 read ends in a
register too, so the replacement state can stand beside the tag macros
without a path from it to the data macros' enables.

The decision order at each edge is given in the Boerne-UCF interface
specification, section 5.

3.4 Invalidation sweep
----------------------

The tag macros power up with random contents. A sweep writes an all-zero tag
word to the four ways of one set per cycle for 256 cycles. It follows every
``clk`` reset and can be started by the ``CTRL`` register. A commanded sweep
first empties the whole fill path (F1, the window, the taken count, the hint
collection, F3, F4, the queue, A and B), so that no line built under the old
pattern enables is written afterwards. ``dg_ready`` and ``lk_ready`` are low
while a sweep is armed or running.

4. Lookup path
==============

A lookup accepted at edge n passes the stages below. Its result is on the
``ln_*`` ports in cycle n+3, within the four cycles that rename allows.

=====  =====  ================================================================
Stage  Cycle  Work
=====  =====  ================================================================
L1     n+1    lookup port register near the west edge, which drives the set
              index to all sixteen array macros for capture at edge n+1
L2     n+2    read cycle with the tag compare of four ways (valid, tag and
              entry offset), the lowest hit way and the 384-bit way select
              into the line register, and the replacement touch, all at
              edge n+2
L3     n+3    line register drives ``ln_*``
=====  =====  ================================================================

A lookup searches only the arrays, so a line still in the queue, A or B
misses.

5. Memories
===========

5.1 Macros
----------

The macro set is fixed. The table gives each macro's use and organization.

=====================  =====  ==========  =====================================
Macro                  Count  Use         Organization
=====================  =====  ==========  =====================================
``fakeram_256x128``    12     data array  4 ways by 3 chunks, chunk c
                                          holding slots 2c and 2c+1
``fakeram_256x64``     4      tag array   one per way, one tag word per set
``fakeregfile_64x64``  6      fill queue  one per slot, one line per entry
=====================  =====  ==========  =====================================

Every macro has a typical-only timing view with 218 ps clock-to-output and
50 ps setup and hold, so every figure that rests on it is an estimate and
carries a 10% derate. The shipped simulation models OR a write into the old
word, and the register file model does not match its LEF, so the wrappers use
the project's own models for all three types.

5.2 Tag word
------------

Each tag macro holds one 64-bit word for each set and way. The table gives
its layout.

=======  ===============  ====================================================
Bits     Field            Meaning
=======  ===============  ====================================================
0        valid            the way holds a line
34:1     tag              fetch address bits 47:14
40:35    entry            entry offset of the line
48:41    exit             exit offset of the line
51:49    length           number of placed units, 1 to 6
57:52    slot valid       bit s set where slot s holds a unit
63:58    zero             written 0, ignored on read
=======  ===============  ====================================================

The sweep writes the whole word as 0. The slot valid field is returned on
``ln_slot_valid``.

6. Clocks, resets and crossings
===============================

The block has the clocks and resets below and no others. Both resets are
active low.

=============  ===========  ==================================================
Name           Period       Function
=============  ===========  ==================================================
``clk``        1.111 ns     everything but the APB block
``pclk``       10 ns        APB block and its synchronizers
``rst_n``      reset        ``clk`` domain, three-flop synchronizer
``presetn``    reset        ``pclk`` domain, three-flop synchronizer
=============  ===========  ==================================================

ASAP7 scan flops have no asynchronous reset, so both resets are synchronized
and then applied synchronously. The ready flops (``dg_ready``, ``lk_ready``
and the APB outputs) are reset one cycle before the logic behind them, so no
port accepts a transfer into logic that is in reset. Clock gates are enabled
while their domain is in reset, so the reset reaches every gated flop. A reset
of one domain alone leaves the other working. Minimum lengths are 32 ``clk``
cycles for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``, and the block is
ready 256 cycles after ``rst_n`` ends. The reasons are given in the Boerne-UCF
interface specification, section 10.

Every crossing uses a two-flop synchronizer in the receiving clock, except
the counter snapshot, which crosses as held data qualified by the
acknowledge. The crossings are listed below.

=====================  ============  =========================================
Signal                 Direction     Form
=====================  ============  =========================================
``FUSE_EN``            pclk to clk   quasi-static, 5 bits
sweep command          pclk to clk   four-phase request and acknowledge
snapshot request       pclk to clk   four-phase handshake
snapshot acknowledge   clk to pclk   four-phase handshake
``clk`` in reset       clk to pclk   level
sweep running          clk to pclk   level
snapshot data          clk to pclk   256 bits held under the handshake
=====================  ============  =========================================

The crossing paths and both asynchronous resets are constrained with a
maximum delay of 1.0 ns.

7. Clock gating
===============

The RTL has one clock gate for each large register group, and each has
``scan_en`` as its test enable. In the layout each gate is cloned into leaf
gates of at most 16 registers that lie together, and every clone is placed
among its registers (section 11). With no decode group, no lookup
and an empty fill queue every gate is off, which is how idle standard-cell
power is kept under 15% of full load. The gates and their enables are listed
below. Every gate is also on while ``clk`` is in reset. In the cycle in which
a sweep is armed, the F1, fill pipeline and fill queue gates are on, so that
the flush clears their registers. A running sweep turns no gate on. L1 runs
on the free clock, so ``lk_valid`` reaches no gate enable.

=================  ===========================  ==============================
Gate               Registers                    Enabled while
=================  ===========================  ==============================
F1                 F1                           a group is accepted, the fill
                                                path is busy, or a flush
fill pipeline      window, F3, F4, hints        the fill path is busy or
                                                flushed
lookup             L2, line register            a lookup or result is in L1,
                                                L2 or the line register, or
                                                in reset
fill queue         queue metadata, A, B         F4, the queue, A or B holds a
                                                line
replacement        pseudo-LRU state             a lookup is in L2, B is
                                                written or loaded, or in
                                                reset
counters           counters, snapshot           a counted event or a snapshot
                                                request
=================  ===========================  ==============================

The fill pipeline gate and the gate of F1 turn off five cycles after the last
accepted decode group. A group accepted at edge a leaves F4 at edge a+5
(section 3.1), and the enables of both gates are low in every cycle from a+6
in which ``dg_ready`` is high, until the next group is accepted. A reset or a
sweep command turns them on only in cycles in which ``dg_ready`` is low.

The port valid and ready flops, the synchronizers, the sweep control and the
``pclk`` domain stay on the ungated tree.

8. Scan
=======

Every flop is a scan flop (SDFH, QN output). There are 32 chains, each of at
most about 320 flops. Chains 0 to 30 are in ``clk`` and chain 31 is in
``pclk``, so no chain crosses a clock. A synchronizer's stages follow each
other in order, and no chain ends on a synchronizer's first stage.
``scan_mode`` holds the reset synchronizer outputs inactive during shift, and
``scan_en`` forces every clock gate on. The ports are ``scan_in[31:0]`` and
``scan_out[31:0]`` on the east edge.

The chains are stitched twice. At global placement they run as a serpentine
through eight horizontal strips of the die, so that placement sees short
links. Once the clock tree stage has fixed its leaf groups (the leaf gates,
the leaf buffers of the free registers and the last-level nets) and padded
its branches, and before it repairs hold, they are stitched again in tree
order by these rules:

- The flops of one leaf net follow each other in a chain. A leaf net is split
  between two chains only where a chain reaches its length.
- A chain passes from one leaf net to the next in the order of falling mean
  clock arrival at FF, the corner that rules hold, so that every link between
  leaf nets runs from the later arrival to the earlier and the skew adds to
  its hold slack. No link runs the other way, so no lockup latch is needed.
  The stage stops if the order breaks this.
- Inside a leaf net, whose flops' arrivals differ by a few picoseconds, the
  flops follow the shortest next step, since each link adds its wire to a QN
  net that also drives logic.
- From flow commit 692543b on (release 1.2), a link or a chain tail longer
  than 20 um from its launching flop gets a BUFx2 beside that flop, which
  alone loads the QN net and drives the wire. Release 1.1's worst setup
  path at SS started at ``u_clk_reset_sync.stage[2]``, whose QN carried
  such a tail (+12.3 ps, run R2). With the 212 buffers the worst setup
  slack at SS is +51.8 ps, on a tag macro read path (run R4, sign-off run
  S17).
- The 31 ``clk`` chains take near-equal shares of the ``clk`` flops along the
  serpentine of the leaf nets' centres, so that each stays in one part of
  the die; the ``pclk`` flops form chain 31. The ``clk`` chains hold 292 to
  296 flops and chain 31 holds 74, so a full load or unload takes 296 shift
  cycles.

The reason is shift hold. A QN-to-SI link has almost no delay of its own, so
a link whose launching flop is clocked earlier than its capturing flop
needs a hold buffer for the difference. Stitched before the tree existed,
6,395 of the 9,144 flop-to-flop links of release 1.0 (run R1) crossed from
one leaf net to another (the tree stage's log, "as stitched at
placement"), and its final layout held 4,444 hold buffers serving scan
inputs, 4,223 of them added by the tree stage (``make cell_breakdown``).

9. Floorplan
============

The block is dominated by its macros. The sketch shows the floorplan, north
up.

::

                  north: dg_* in, hint_* out, clk at centre
      +----------+------------------------------------------+--------+
      | lookup   | F1  window  match  select  pack  F3  F4  | APB,   |
    w | L1,      |                                          | count- | e
    e | index    | tag macros x4, PLRU    fill queue x6     | ers    | a
    s | drivers  |                                          |        | s
    t +----------+------------------------------------------+--------+ t
      | chunk 0: 4 data macros | chunk 1: 4 macros | chunk 2: 4 macros|
      | 2 facing pairs         | 2 facing pairs    | 2 facing pairs   |
      +------------------------+-------------------+------------------+
                  south: ln_* out below each chunk

The twelve data macros stand in one row along the south edge, in R0 and MY
only. The four ways of a chunk form two pairs whose pin edges face a shared
channel of about 16 um, where that chunk's way select and write data buffers
are placed, and the two pairs abut back to back. The line register bits of
chunk c sit at the channel mouths and leave on the south edge below chunk c.
The tag macros stand in the north band above the middle chunk with the
replacement flops beside them, so that the way hits reach the far chunks over
about 150 um rather than 340 um. The fill queue macros sit between the packer
and the data row. The packer's crossbar therefore stays in the north band and
the way select bus in the south row, and the two do not compete for tracks.

The macro areas follow from the LEF sizes, as listed below.

=====================  =====  ===============  ===========  ===========
Macro                  Count  Size (um)        Each (um2)   Total (um2)
=====================  =====  ===============  ===========  ===========
``fakeram_256x128``    12     16.72 x 84.00    1,404.48     16,853.76
``fakeram_256x64``     4      16.72 x 42.00      702.24      2,808.96
``fakeregfile_64x64``  6       8.36 x 28.00      234.08      1,404.48
all macros             22                                   21,067.20
=====================  =====  ===============  ===========  ===========

The outline is a 2:1 rectangle at a starting utilization u = 0.52. With A_m
the macro area, A_s the standard-cell area of the synthesized netlist and
m = 2.16 um the margin between the die and the core on every side, the core
area A and the die width w and height h are

.. math::

   A = \frac{A_m + A_s}{u}, \qquad (w - 2m)(h - 2m) = A, \qquad w = 2h

The core height is then rounded to whole rows of 0.27 um. The figures below
come from the floorplan of run P8 at W = 10 (section 15). Since release 1.0
the outline and the pins are the block's interface to the core, so from
flow commit 1be6404 on the core keeps release 1.0's 601 rows whatever the
netlist, and the floorplan check holds the starting utilization within
0.5% of u. The netlist of RTL commit 69fc47e is 22 um2 smaller after
synthesis and would round to 600 rows (runs R5 to R7: 332.64 by 166.32 um,
55,325 um2); at 601 rows it starts at 51.9% (run R8).

From flow commit 05cb06b on, every signal port is placed on the layer and
rectangle that release 1.0's abstract gives it, from the table
``flow/pins_release_1_0.csv`` that ``flow/pin_table.py`` writes from that
abstract (commit 4769115). Release 1.0's pins were placed by the pin
placer on the edge of each port's interface and beside the logic that the
port reaches, from a placement of the netlist without ports; run on the
netlist of commit 69fc47e with release 1.0's outline, it moved 1,056 of
the 1,157 signal pins. The stage stops on a port without a row, a row
without a port and a line that it cannot read.

================================  =================================
Quantity                          Value
================================  =================================
A_s, standard-cell area           6,642.1 um2
A, core area                      53,287.1 um2, and 53,364.1 um2
                                  at 601 whole rows
w, width                          333.18 um
h, height                         166.59 um
================================  =================================

For the planning estimate of 6,600 um2 (50,000 cells with about 7,600 scan
flops), the outline is about 333 um by 166 um. The data row is
3 x 2 x (2 x 16.72 + 16) = 296.6 um wide without halos, which fits that
width, and 84 um tall, which leaves about 78 um of the core for the north
band.

10. Power grid
==============

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1
rails, straps on M5 and M6 over the logic and the macros, which join the
macros' M4 supply pins, M7 straps, and an M8 and M9 mesh. The M9 straps are
the block's supply pins and are fed from the core's grid. The static drop
limit is 3% per rail, which is 21 mV of the 0.7 V supply that the static
analysis uses (sign-off run S7 reads 15.4 mV as 2.20%).

Macro power is taken from the figures below, which are estimates.

=====================  =====  ==========  ==========
Macro                  Count  Each (mW)   Total (mW)
=====================  =====  ==========  ==========
``fakeram_256x128``    12     3           36
``fakeram_256x64``     4      1            4
``fakeregfile_64x64``  6      1            6
all macros             22                 46
=====================  =====  ==========  ==========

11. Clock tree
==============

The ``clk`` tree has an insertion delay of at most 350 ps to every flop and
SRAM clock pin, to match decode and rename on the same spine, and at most
80 ps of skew. The clock gates near the root add delay under that cap.

A gate at the root with thousands of registers behind it needs a tree of five
to seven levels below it, and the tree builder balances such trees against
each other only coarsely. The tree is therefore built with the gates at its
leaves. Each RTL gate is cloned into groups of at most 16 registers, found by
bisecting its registers' positions (a group that spans more than 30 um in
width plus height is bisected further), and each clone (ICGx5) stands at the
middle of its group and drives it without a buffer. About 650 leaf gates then
hang on one tree of BUFx24, BUFx16f and BUFx12, with repeaters at least
every 60 um and BUFx12 at the last level, each last-level buffer at the
middle of its gates. The free registers are grouped in the same way, at
most 12 to a leaf buffer (BUFx6f) at the middle of each group, and each
leaf buffer is fed from the nearest last-level net of that tree. The tree
builder's own tree of the free registers is removed, because those
registers span the die from the L1 flops at the west pins to the
synchronizers at the east edge, and on run R5's placement that tree's east
branches arrived at 410.5 ps at SS, against 351.6 ps for the latest branch
with the free registers on the gate tree (placement parasitics). The buffer nearest above each branch within
8 ps of the latest at SS is made one size larger, up to BUFx24 and up to
three buffers above the branch, for up to three rounds; this lowers the
latest arrival that the others are padded to. Branches that arrive early at
SS are then padded with delay buffers (BUFx2) towards 10 ps under the latest;
where every branch below a tree net needs a buffer, one buffer at that net's
root serves them all. After the post-tree repair, a leaf gate's own pads are
moved below it, between the gate and its registers, the last one a BUFx6f
that drives the group. They move only as far as the gate's enable keeps
25 ps of setup slack at SS, counting 35 ps a pad; the rest stay above the
gate. A pad below a gate stops with it, so in idle only the tree above the
leaf gates, the pads left above them and the branches of the free registers
and macros run. An enable is thus timed at a gate whose clock comes one gate
delay and its pads below ahead of its registers', and no enable path loses
the depth of a tree. The enable of each RTL gate
reaches its leaf gates through a buffer tree of its own (BUFx6f, at most 12
loads a buffer, grouped by bisection like the gates).

The clock slew is at most 60 ps at every pin of both trees: the inputs and
outputs of every buffer and gate, and every register and SRAM clock pin. The
limit holds at SS, TT and FF in both modes, and the SDC states it with
``set_max_transition -clock_path``. The tree is built to meet it at SS, where
wire delay is largest. A tree net whose loads see more than about 52 ps on
placement parasitics has its loads grouped by four within 40 um. Each group
away from the driver gets BUFx16f repeaters evenly spaced on the way to it,
at most 85 um apart, the last one driving the group, and a net whose loads
all stand near its driver gets a larger driver. A net still over the
60 ps limit behind a BUFx24 is repeated once more with repeaters at most
42.5 um apart, so that a lone load beyond 20 um gets one too: on trial T5
(flow 4fb376b) clknet_3_5_0_clk stood at 81.5 ps on placement parasitics
and 66.9 ps extracted, with leaf buffers 55 and 63 um from its BUFx24 on
wires of their own. Trial T7 took this pass for every net over the 52 ps
goal, and a repeater on a net at 52.3 ps delayed the latest branches from
320.3 to 336.0 ps, so that the other branches got 591 pads against 283 and
the full-load power rose to 24.0471 mW; from flow commit 4b06d4f on, only
nets over the limit take it (trial T8: two nets, latest branch 321.0 ps,
267 pads, worst tree net 52.3 ps on the same placement). The ECO stage reads the
slew again on the extracted layout and gives a net with a pin within 4 ps of
the limit at SS the next larger driver, or a repeater halfway to a lone load
behind a BUFx24. It routes those nets and extracts the layout again before
it repairs setup and hold, so that the data repair reads the clock as
routed. Hold is then repaired wherever the flow's extraction reads less
than 5 ps at SS or FF, not only where it misses, because the sign-off
extraction read 0.6 ps less than the flow's on the closing run P10. In func
the repair session does this for every endpoint, and in shift a delay cell
goes ahead of each scan input under 5 ps. The margin lies on top of the
10 ps hold uncertainty. At the tree stage, hold is repaired on placement
parasitics to 15 ps in func, scan inputs left out, and in shift each scan
input is repaired to 10 ps: its link is a QN-to-SI net of a few microns,
within one leaf net or between leaf nets in tree order (section 8), whose
placement estimate differs little from the routed net, and the ECO repairs
it to 5 ps on the extracted layout. From flow commit 692543b on (release
1.2), the ECO extracts its repaired layout once more and repairs again what
that extraction reads short of setup or of the 5 ps margin, since the repair
sees its own new nets without parasitics. Without this second round, on
trial T2, the repair read 5.0 ps and the final extraction +0.6 ps at FF.
With it, the final hold slack at FF is +5.0 ps (run R4, sign-off run
S17).

The nets of new, resized or moved cells lose their wires and get guides
from an incremental global route. Where the detailed router leaves markers,
the nets that they name lose their wires and are routed again, up to three
rounds; a round that leaves as many markers as it found ends the rounds. A
session whose markers stand keeps the database it read, and its repairs
are dropped. On trial T8 the repair session's route of its touched nets
left 101 markers, which stood through two rounds and through a route of
every net again on its guides (flow commit d5625e4, taken out again
since). Its incremental global route had made the guides of those nets
before pin access was computed for the new and resized cells. From flow
commit 2d5c9ae on, the repair session computes pin access again before the
incremental global route ends, as the global route stage does before its
route, and the detailed router then routes every net again on its guides.
On T8 that route ended with no marker after eight passes, in 66 minutes at
8 threads, where a route of the touched nets alone took 20 to 40
(``runs/trial_t8.rst``, section 4). It also moves paths that the repair did
not touch: on T8 the extraction after it read +46.8 ps of setup at SS,
against +58.6 ps that the repair had read before routing. The settle
session, which repairs what that extraction reads short, routes its touched
nets alone, so that the paths it did not touch keep the timing it read;
what it cannot route clean is dropped, and the repair session's database
stands. From flow commit 76c7acd on, the same holds where the resizer
stops the settle session with an error. On runs R6 and R7 it stopped on
a repair buffer's net of 24 loads whose stored guides, 67 boxes on M1 and
M2 after the repair session's route of every net, gave it a tree to 1 of
the 24 loads (RSZ-0074); why was not read in its code. R7's final layout
is therefore its repair session's, at +21.9 ps of setup at SS and +4.2 ps
of hold at FF by the flow's extraction, short of the 5 ps hold margin. On
the release run R8 the settle session ran to its end: it read +43.6 ps and
+5.3 ps, changed 3 cells and routed 9 nets again with no marker left. The clock session routes its touched nets alone too, and undoes
after one round a fix whose route leaves a
short within 15 um of it or on one of its nets, since such shorts stood
through every round on trials T5, T6 and T8; with every fix undone the
routed database is kept (flow commit 1bed8a4). The slew that the fix was
to mend then stands: on T8, 56.5 ps at SS, under the limit.

The settle session saves its changes without extracting them, and its
slew repair sees its new nets without parasitics: on run R9 it puts the
BUFx24 ``wire13388`` ahead of the 128 loads of ``net13353``, and the
extraction of its result reads 29 of them at up to 336.9 ps at FF against
the 320 ps limit. The ECO slew stage (``flow/eco_slew.tcl``) therefore
extracts the settle result in a session of its own and reads every data
pin at SS and FF against its limit less 10%, by the timer's own report.
For each net with such a pin, the loads at least 0.8 times as far from the
driver as the nearest listed load go behind a new buffer at their median
place: a BUFx4f for up to 49 loads, the count that the metal-only change
E5 holds within the limit behind one on R8, and a BUFx8 for more. A net
whose every load is that far is left as it is, and its miss stands. The
changed nets are routed alone, as in the settle session, and where markers
stand the ECO's database is kept. On R9 the stage puts 69 loads of
``net13353``, 31 of ``net7917`` and 4 of ``u_replace_gate.enable`` behind
new buffers and routes 6 nets with no marker left; the final extraction
reads no pin over its limit, +56.6 ps of setup at SS and +5.3 ps of hold at
FF.

The SRAM clock pins are taken off the register tree and hung on it again
after the tree is built, each macro through one buffer at its clock pin fed
from the nearest last-level net of the tree: a BUFx12 for an SRAM's one
clock pin and, from flow commit 449a144 on, a BUFx16f for a register file's
two (``rclk`` and ``wclk``, 25 fF each), which read 64 to 67 ps behind a
BUFx12 once extracted (runs R4 and T5) and were resized only in the ECO
until then. Each is balanced with the
flops or up to about 40 ps early at SS. An early branch shrinks to about 22 ps at FF, where the macros' 50 ps
hold, the 10 ps hold uncertainty and OCV need about 43 ps beyond the
launching flop's clock-to-output. The rest of the hold is met by delay cells
on every macro input that a flop drives with no logic between. These are
about 450 inputs at two to three cells each, near 1.5% of cell area, counted
with the scan hold buffers against the 10% limit. All of these hold figures
are estimates.

12. Timing budgets
==================

The budgets are taken at SS with 5% OCV and 35 ps setup uncertainty, from the
mean clock arrival at the registers.

12.1 Ports
----------

Each port budget is the period less the external delay and the setup
uncertainty, as listed below.

==========================  =========================  ========
Path                        Derivation (ns)            Budget
==========================  =========================  ========
``dg_*`` to F1              1.111 - 0.420 - 0.035      656 ps
``lk_*`` to L1              1.111 - 0.555 - 0.035      521 ps
line register to ``ln_*``   1.111 - 0.500 - 0.035      576 ps
``lk_ready`` to the pin     1.111 - 0.500 - 0.035      576 ps
``hint_*``, ``dg_ready``    1.111 - 0.450 - 0.035      626 ps
APB in and out              10.0 - 4.0 - 0.035         5,965 ps
==========================  =========================  ========

Only ``dg_valid`` reaches a clock gate enable, that of the F1 gate, and that
path loses from its budget the amount by which the gate's clock arrives
ahead of the registers' mean arrival. ``lk_valid`` reaches no gate enable, so
the ``lk_*`` budget loses nothing to a gate.

12.2 Read cycle
---------------

The L2 read cycle has 1.076 ns after setup uncertainty. It holds the SRAM
clock-to-output (218 ps, 240 ps with the derate), the tag compare, the
distribution of the way hits to the three chunks, a 128-bit AND-OR way select
in each chunk and the line register setup. The estimate for the whole is
about 750 ps with the tags above the middle chunk. With the tags at the west
end the estimate is 900 to 950 ps, so they stand above the middle chunk. The L1 cycle
carries the set index from the west edge to every macro, whose 50 ps setup
and early clock both count against it.

12.3 Selection loop
-------------------

The F2 selection loop must close in one cycle, because the next window
depends on it. It runs from the taken count t through the start of the op
list, the earliest-first selection over W positions with the registered
matcher flags, the slot placement with the branch rule and the count of N's
placed micro-ops, back to t. Its depth grows with W, and its delay is taken
from the trial synthesis.

12.4 Port budgets at the clock port
-----------------------------------

The budgets of section 12.1 count from M, the mean clock arrival at the
registers, which is the mean over all registers of a clock of the midpoint
between each register's early and late arrival. A timing model of the block
counts its arcs from the clock port instead, so each budget is restated
against the clock port by adding or removing M.

An input changes at most M + D_max after the clock edge at the block's clock
port, and must reach its register by T plus that register's own clock
arrival, less the setup time and U_s. The model's setup arc is the data delay
plus the setup time less the register's clock arrival, so it must fit T -
D_max - U_s - M. Hold follows in the same way from the earliest change at M +
D_min, and an output from the core's capture at T + M - D_max, less U_s. With
T the period, D_max and D_min the external delays, and U_s and U_h the setup
and hold uncertainty of the port's clock, the model's arcs must fit the
budgets below.

=====================  ================================
Arc of the model       Budget at the clock port
=====================  ================================
setup at an input      T - D_max - U_s - M
hold at an input       M + D_min - U_h
clock to output        T - D_max - U_s + M
=====================  ================================

T, D and U are those of sections 12.1 and 14, with D_min = 0 at every port. The
scan inputs and outputs are timed in ``shift``, with T = 10 ns and D_max =
4 ns. ``scan_en`` and ``scan_mode`` are held constant in both modes and have
no budget. M is measured at each corner on the layout from which the model
is written, with the clock ports driven ideally, and the model's header
gives it. For example, the ``dg_*`` inputs at SS in run P7 (flow commit
49cf67a), where M is 240.3 ps, have a setup budget of 1111 - 420 - 35 -
240.3 = 415.7 ps at the clock port.

13. Cell budget
===============

The cell count of the block is the sign-off command's figure placed_cells,
which counts every standard cell of a layout but fill, decap and tap cells.
It is read on the detailed placement to choose W, and on the final layout
for the results in the README.

Placed cells are planned at 50,000. The window depth W moves only the
crossbar, the field merge, the F2 to F3 register and the selector, while the
fill queue metadata and the replacement state do not scale with it. W is set
within 8 to 12 to come nearest 50,000, and a remaining gap corrects the
planned size here rather than being padded or cut. The detailed placements
at W = 8, 10 and 12 gave 48,899, 50,740 and 51,869 placed cells (runs, trial
synthesis record), so W is 10.

The table gives the cells of each unit at W = 10 from the hierarchical trial
synthesis (``flow/trial_synthesis.sh``). Its total exceeds the placed count,
because the units are synthesized apart, without optimization across their
boundaries, and their synthesis buffers are counted, while the placement
removes those buffers and repair adds its own.

========================  ======  ========
Unit                      With W  Cells
========================  ======  ========
``ucf`` and wrappers      no      146
``ucf_window``            yes     2,757
``ucf_match``             yes     1,032
``ucf_select``            yes     1,465
``ucf_pack``              yes     9,750
``ucf_fill_queue``        no      24,473
``ucf_fill_write``        no      130
``ucf_lookup``            no      4,604
``ucf_replace``           no      7,894
``ucf_counters``          no      2,290
``ucf_apb``               no      679
total                             55,220
========================  ======  ========

The fill queue is the largest unit, because its 4,160 metadata flops
(against about 3,700 planned) each carry a write-enable mux and its 65-bit
read mux has 64 inputs. The planned size of 50,000 placed cells stands,
since the 50,740 placed cells at W = 10 are 1.5% over it and no depth comes
nearer.

The planned 50,000 is the count at detailed placement. The back end adds
cells after it: the leaf clock gates, tree buffers, pads above and below the
gates and enable buffers of the clock tree (section 11), the repair buffers
of the post-tree repair, the scan link buffers (section 8), and the hold
buffers of the tree stage, global route and the ECO. The final layout of
the release run R4 (release 1.2) holds 55,743 placed cells, of which 46,771
are logic, 4,397 repair buffers, 1,685 clock tree cells, 212 scan link
buffers, 2,676 hold buffers and 2 ties (``make cell_breakdown``). That of
R2 (release 1.1) held 55,527, 2,642 of them hold buffers, and that of R1
(release 1.0), with the chains in placement order, held 59,659, 6,802 of
them hold buffers.

SLVT cells are used only where LVT misses timing.

14. Targets
===========

The block is signed off against the targets below, at SS (0.63 V, 100 C)
with OCV, and for hold also at FF. They are held in
``signoff/ucf.limits.toml``.

==============================  ==============================================
Target                          Value
==============================  ==============================================
``clk``                         900 MHz from the core spine
``pclk``                        100 MHz APB, asynchronous
Modes                           ``func`` and ``shift`` (100 MHz), full scan,
                                clock gating
Uncertainty                     setup 35 ps, hold 10 ps
Input delay                     decode group 420 ps, lookup address 555 ps,
                                APB 4 ns
Output delay                    line 500 ps, hints 450 ps, APB 4 ns
Skew within ``clk``             80 ps
Insertion delay                 at most 350 ps to every flop and SRAM clock
                                pin
Hold buffers                    under 10% of cell area
Idle standard-cell power        at most 15% of full load
SLVT share                      at most 35% of cells
Outline                         2:1 rectangle, 52% starting utilization
Edges                           decode and hints north, lookup west, line
                                south, APB and scan east
Layers                          signals M1 to M7, power M8 and M9
Static IR drop                  3% per rail
Throughput                      one group in and one line out per cycle
Lookup latency                  at most 4 cycles, port to port
==============================  ==============================================

Idle means ``clk`` running with no decode groups or lookups. The workload run
of the testbench measures groups and lines per cycle over a sustained window,
and both must reach 1.0.

15. RTL freeze
==============

The RTL was frozen at commit 44331bb, the change that takes the victim way
from a register (section 3.3). From then on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

One RTL change has been made since. Commit e194b4d sets W from 8 to 10. The
depth of 8 had been chosen before the freeze from flat synthesis totals, and
the detailed placements of the frozen RTL at W = 8, 10 and 12, counted by the
sign-off command's placed_cells, showed that W = 10 comes nearest the planned
50,000 (section 13).

The 52% starting utilization of the netlist at W = 10 gave the die outline
below, from the placement of run P8 (flow of commit e194b4d). It can join
the limits.

==================  ================
Figure              Value
==================  ================
Width               333.18 um
Height              166.59 um
Die area            55,504 um2
Core area           53,364 um2
Start utilization   51.9%
==================  ================

16. Spare cells
===============

The base layers hold clusters of spare cells, so that a change of a few tens
of gates can be made in the metal layers alone, without a new placement. The
spares are placed by ``flow/spares.tcl`` after global placement, the
placement stitch and the placement repair (which adds the port buffers), and
before detailed placement. Every stage after that keeps them as placed.

16.1 Content
------------

Each cluster holds the cells below, all in LVT like the logic. The flop is
the design's own register cell.

=====================  =====  ================================================
Cell                   Count  Typical use
=====================  =====  ================================================
``INVx2``              2      inverted term, select of a mux
``BUFx2``              2      delay for hold, short repeater
``BUFx4f``             1      repeater on a long or heavily loaded net
``NAND2x1``            2      enable terms
``NOR2x1``             2      enable terms, AND of inverted inputs
``AND2x2``             3      qualifying a flag or an enable
``OR2x2``              2      an added term in a condition
``AOI21x1``            1      two-level term, inverted
``OAI21x1``            1      two-level term, inverted
``AOI22x1``            1      two-level term, inverted
``OAI22x1``            1      two-level term, inverted
``XOR2x2``             1      compare, parity, polarity
``XNOR2x2``            1      compare, polarity
``AO22x1``             1      two-to-one select, with an ``INVx2``
``SDFHx1``             2      register bit on ``clk``
``TIELOx1``            3      input ties, at most 24 pins each
``TIEHIx1``            1      a constant one for a change, output open
=====================  =====  ================================================

A cluster within 36 um of a ``pclk`` register holds two more ``SDFHx1`` on
``pclk``, for changes in the register block. A cluster is complete when it
holds every cell of the table in its count.

16.2 Placement
--------------

Cluster points lie on a lattice with a pitch of 30 um, on the points whose
two indices have an even sum, so that every point of the core lies within
30 um (Manhattan) of one. A lattice point whose diamond holds no logic cell
is dropped. The cells of a cluster are placed in the free sites of the five
rows nearest its point, within 15 um of it in y and 4 um in x, widest first.
Taps, macros, macro halos and spares already placed are kept clear. Logic
cells are not, since the legalizer that follows moves them aside. A logic
cell that still lies over a macro or its halo is counted at the nearest
point outside them along x or y, where the legalizer will move it. A point
that finds no free sites moves a quarter or half pitch along x or y, and is
dropped if it still finds none. After the lattice, any logic cell that is
farther than 36 um from every cell of each complete cluster gets a cluster
at the place that brings the most such cells within reach, until none is
left. The 4 um below the 40 um goal leave room for the legalization that
follows and for the tree and hold buffers of later stages.

On trial T5 (flow commit 4fb376b), this gives 50 clusters, 38 from the
lattice and 12 added, with 1,360 cells and 147.3 um2, 1.98% of the
standard-cell area at that stage. Five of them carry the ``pclk`` flops.
After detailed placement, the farthest logic cell is 34.8 um from every
cell of a complete cluster. The figures of the final layout are in the
release record.

16.3 Ties, outputs and clocks
-----------------------------

Every input of a spare but a flop's clock is on a ``TIELOx1`` of its own
cluster, and every output is open. No spare drives a net, so none can change
the function, and the tie cells hold the inputs at a known level for
leakage and for the gate-level simulation. A constant one for a change comes
from the cluster's ``TIEHIx1``. The flops' D, SE and SI inputs are tied low,
so a spare flop is on no scan chain. The placement stitch runs before the
spares exist, and the stitch on the built tree and the scan checks leave out
every spare flop whose SI is still on its tie.

A spare flop's clock pin is put on the clock net of the nearest register of
its clock, so that the tree stage takes it into that register's leaf group.
Most spare flops thus stand behind a leaf clock gate and are clocked only
while its enable is on. They cost nothing in idle, and at full load their
clock pins toggle with their group's. A flop whose nearest register is on
the free tree, such as a synchronizer or a port flop, joins the free tree.
Three other ways were rejected:

- A clock pin on a tie cell makes the flop an unclocked register to the
  sign-off timer's ``check_setup`` (seen on release 1.2's layout with one
  such flop added), and no exception may hide it.
- A spare clock gate with its enable tied low would clock the flops without
  toggling them, but the tree stage clones, resizes and pads every clock
  gate (section 11), which no stage may do to a spare.
- On the free tree, the flops of each cluster, about 60 um from the next,
  would get a leaf buffer (BUFx6f) and pads of their own. On release 1.2's
  activity this is estimated at 0.31 to 0.40 mW at idle and at full load,
  against the 0.27 mW that release 1.2 left below release 1.0's full-load
  power.

A change that needs a spare flop clocked all the time, or on another
branch, moves its clock pin to a leaf net of that branch in metal, as it
moves any other pin. The spare table (``views/ucf_spares.csv``) gives the
clock of each spare flop. The D input of an unused spare flop is tied, so no
data path ends at it and it needs no hold repair until a change uses it.
A change that takes a spare flop also connects its SE to ``scan_en`` and
stitches it into a chain of its clock, from a later clock arrival to an
earlier one (section 8), and ``make scan-shift`` then counts it as a scan
flop.

16.4 Protection
---------------

Spares are placed FIRM, so that no legalization moves them: the detailed
placer leaves fixed cells alone, and the ECO locks only the PLACED cells
around its legalization. The spare gates, the tie cells and the tie nets are
``dont_touch``, so that no repair resizes, buffers or removes them. The spare
flops are not, because a ``dont_touch`` register stops the tree builder. They
have no data path, so the resizer has nothing to repair at them, and the tree
stage only regroups their clock pins.

``make check-spares`` reads every stage database from ``spares`` to
``final``. It fails if a spare is removed, added, resized, moved, turned or
given another status, or if any pin but a flop's clock changes its net. It
compares each spare's master, place, orientation, status and connections,
and the count of each master. On the last database it also checks the ties,
the open outputs, that each flop's clock traces back to its own clock port,
each cluster's content and the 40 um reach of every logic cell to a
complete cluster. ``make check-spares-case`` moves, resizes, removes,
chains and reclocks one spare each (``tests/cases/spares_damage.tcl``), and
the check must fail on all five. ``make cell_breakdown`` counts the spares
in a row of their own.

16.5 Cost
---------

The spares take 147.3 um2, 1.98% of the standard-cell area at placement,
1.78% of the 8,279.8 um2 of trial T7's final layout and 1.79% of the
8,247.5 um2 of trial T8's (``make check-spares``). T8's full-load
standard-cell power is 23.3025 mW, below release 1.0's 24.0068 mW, with
idle at 13.03% of it (``make check-power``, flow commit ede3350). At full load on the power workload, T7's sequential cells
drew 12.348 mW against release 1.2's 12.232 mW (run R4), with the 110 spare
flops as the only added flops; their clock pins toggle with the leaf gate
or tree net that they hang on. The leakage of the spares is not reported
apart. The release run's power figures are given in its release record.

16.6 Planned change
-------------------

The next change is planned as one register bit that, when set, stops fusion
of pairs and triples that straddle the two groups of the window. In the RTL
the straddling candidates are the four matcher flags ``straddle_pair``,
``straddle_compare``, ``straddle_triple_second`` and
``straddle_triple_last``. Synthesis merges them into the cones of the
window's match flag registers, so the netlist has no such nets. The change
is therefore made on the cones of ``pair[4]``, ``pair[5]``, ``triple[4]``,
``triple[5]`` and ``branch[5]``, found by comparing the resynthesized
netlist with the base. Gating the registers' inputs alone is not the same
function: ``pair[4]`` is cleared by a straddling triple, and ``branch[5]``
marks a compare that a straddling pair fuses.

=======================  ================================  ====================
Part                     Cells                             Clusters near
=======================  ================================  ====================
register bit             two ``pclk`` flops (write data    c36, 1.4 um from the
                         and the bit), a select (AO22      mean of the APB
                         and INV), an AND for the reset,   registers, with its
                         an AND and an OR into the read    ``pclk`` flops
                         data
crossing into ``clk``    two ``clk`` flops                 c33, 22.8 um from
                                                           the ``FUSE_EN``
                                                           synchronizer
selector                 the changed gates of the five     c27 and c23, 20.0
                         flag cones, estimated at 10 to    and 21.1 um from
                         20 two-input gates                the match flag
                                                           registers, c26 at
                                                           31.6 um
=======================  ================================  ====================

Distances are from a cluster's mean position to the mean of the registers
named, on T5's detailed placement. The clusters named hold four ``pclk``
flops in c33 and c36, four ``clk`` flops, and 9 AND2, 6 NAND2, 6 NOR2 and
6 OR2 in c23, c26 and c27, which covers the estimate. The synchronizer's
flops must be clocked all the time, so the change moves their clock pins to
the leaf net of the ``FUSE_EN`` synchronizer. The new crossing needs an
entry of its own in the sign-off configuration. Typical fixes of a block
like this one (an inverted term, an added enable term, a select on a
register input, a pipeline flop, a compare) need one to three gates of the
kinds listed, and one cluster within 40 um serves each.

16.7 Metal-only changes
-----------------------

A metal-only change starts from the final database of a release, rebuilt
from that release's commit by ``make``, whose databases are the same byte
for byte from one run to the next at the same thread count. From flow
6022491 on, ``flow/gds_dates.py`` sets the dates of the GDS's library and
structure records to zero, which the stream writer had set to the time of
the run (R4's GDS differed from trial T3's in those 588 bytes alone), so
that the GDS too can be rebuilt byte for byte; no two GDS files of that
flow have been compared yet. A
later release
whose RTL has changed rebuilds its base from the base release's commit in a
checkout of its own. The stage ``flow/eco_metal.tcl`` applies a patch that
takes spares and makes and breaks connections, and it creates, deletes,
moves or resizes no cell. It routes the touched nets again, keeps the fill,
extracts and writes the views. Sign-off of such a layout adds the
``[frozen]`` check of its base layers, pins and outline against the base's
final database (``signoff/ucf_eco.toml``).

Trial E2 took ``spare_c05_bufx4f_0`` for the nine far loads of one net of
the packer on trial T7's final layout (``tests/cases/eco/trial_rebuffer.patch``).
The patch session took 26.5 minutes at eight threads, most of it the
detailed router's pin access over the whole die, and routed three nets
again. Its sign-off run found base layers, pins and outline unchanged, with
0 cells added, removed, resized or moved, and slack at SS and FF as before
(``runs/trial_t7.rst``, section 7). Trial E3 also took
``spare_c08_bufx4f_0`` for the eleven far loads of a net that T7's sign-off
run had found over the slew limit (``tests/cases/eco/trial_slew.patch``),
and its sign-off run with ``[frozen]`` passed in full. Trial E4 ran E2's
patch on trial T8's final layout, release 1.3's candidate: three nets
routed again in 43.9 minutes at four threads, slack unchanged, and its
sign-off run S23 passed in full with ``[frozen]`` (``runs/trial_t8.rst``,
section 6).
