.. ============================================================================
.. release_1_1.rst    release 1.1, its release run R3 and the run R2 before it
.. ============================================================================

======================
Release 1.1, R2 and R3
======================

1. Run
======

1.1 Release run R3
------------------

Release 1.1 is commit b30e1be. Its release run R3 was made from a clean
checkout of b30e1be with an empty build folder, eight threads in every
stage, as one call, with no commit moved in during the run:

.. code-block:: sh

   git clone /work/main ucf_r3                     # at b30e1be
   ln -s /var/cache/boerne-ucf/r3 build            # empty folder
   make signoff RUN=R3 FLOW_COMMIT=877f2a7 SIGNOFF_ARGS=--release

Commit b30e1be carries the RTL, flow and record of commit 4757cc8 (the
record of R2's layout, section 1.2) and the views of R2 with R3 named in
their header; the commits between them change documents only. Its
sign-off step, run S15, ended the call with these verdict lines, and
``make signoff`` with exit status 0 (no own check failed)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 310 s
           note: survivor 14 (all): rtl/ucf_fill_path.sv:109: u_fill_path.busy stuck at 1
   PASS  drc          3 of 3 items passed, 1151 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ucf: 30 passed; not applicable: frozen, antenna, levels, faults

R3's databases from detailed placement to the final layout (``detail_place``,
``cts``, ``global_route``, ``detail_route``, ``eco`` and ``final``, and the
DEF) have the same bytes as R2's. The synthesized netlist differs only in
the source paths that Yosys writes into it, the SPEF only in its date, and
the views only in the run's name. Every own check wrote the same figures
as in R2 (hold buffers, power, cell breakdown, port budgets and clock
tables apart from the run's name), and S15's figures equal S12's apart from
the RTL simulation's run time. The figures of sections 4 and 5, measured on
R2, are therefore R3's as well.

After the call, a record run on R3's build folder, ``signoff run
signoff/ucf.toml --record`` from the same checkout with an output folder of
its own (S16, 20:35 to 20:58), gave ``SIGNOFF PASS ucf: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` and wrote a
``runs/signoff.csv`` equal byte for byte to the one that b30e1be carries,
so no new record was committed.

The stages took the times below, read from the modification times of
their logs and databases. Trial T3 (``runs/trial_t3.rst``) and a CI run ran
beside the stages up to the ECO, and T3's own checks and sign-off beside
R3's ECO.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
synthesis                                   16:53:22  16:57:15  3.9
floorplan to detailed placement             16:57:15  17:13:56  16.7
clock tree, chains in tree order            17:13:56  17:32:14  18.3
global route                                17:32:14  17:44:30  12.3
detailed route                              17:44:30  18:37:28  53.0
ECO: extraction                             18:37:28  18:40:55  3.5
ECO: clock slew repair and its route        18:40:55  19:04:47  23.9
ECO: extraction after the clock repair      19:04:47  19:07:52  3.1
ECO: shift session                          19:07:52  19:10:00  2.1
ECO: setup and hold repair and its route    19:10:00  19:32:31  22.5
fill and GDS                                19:32:31  19:35:06  2.6
views                                       19:35:06  19:38:00  2.9
own checks                                  19:38:00  20:08:15  30.3
sign-off run S15                            20:08:15  20:27:34  19.3
==========================================  ========  ========  =======

1.2 Release run R2
------------------

Before R3, release 1.1 was commit 4757cc8: the RTL, flow and views of
commit aa727b6, and the record of R2's figures. Run R2 was made from a
clean checkout of
aa727b6 with an empty build folder, eight threads in every stage, as one
call, with no commit moved in during the run:

.. code-block:: sh

   git clone /work/main ucf_r2                     # at aa727b6
   ln -s /var/cache/boerne-ucf/r2 build            # empty folder
   make signoff RUN=R2 FLOW_COMMIT=877f2a7 SIGNOFF_ARGS=--release

``FLOW_COMMIT`` names the last commit that changed the flow, and it is
written into the views. The commits after 877f2a7 add the scan hold report,
the pin comparison, the views and documents; none of them is an input of a
stage. The LEF and Liberty views of aa727b6 are those of the trial T1
(section 2.3), made with the same flow and run label, which R2 built again
byte for byte.

Commit aa727b6 still carried release 1.0's record in ``runs/signoff.csv``,
against which every whole sign-off run compares its figures within 2%, and
R2's figures differ from release 1.0's by more than that (setup slack, cell
area, wire length). The record of R2's layout was therefore written during
R2 by sign-off run S11, ``signoff run signoff/ucf.toml --record`` on the
build folder of T1, whose databases R2 rebuilt byte for byte, and committed
as 4757cc8 (the command refuses ``--record`` beside ``--release``). The
sign-off step of R2's own call, S10, compared with release 1.0's record
(section 3); the release sign-off S12 ran from a clean checkout of 4757cc8
on R2's build folder.

R2's stages took the times below, read from the modification times of
their logs and databases. Sign-off runs on T1's build folder (S11) and on
R2's (S12, two DRC draws and a second record run, section 3) ran beside the
later stages, as did two trials and a CI run, so the later stages took
longer than in R1.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
synthesis                                   12:19:38  12:22:54  3.3
floorplan to detailed placement             12:22:54  12:35:39  12.8
clock tree, chains in tree order            12:35:39  12:50:43  15.1
global route                                12:50:43  13:01:32  10.8
detailed route                              13:01:32  13:52:50  51.3
ECO: extraction                             13:52:50  13:55:25  2.6
ECO: clock slew repair and its route        13:55:25  14:26:59  31.6
ECO: extraction after the clock repair      14:26:59  14:29:23  2.4
ECO: shift session                          14:29:23  14:31:07  1.7
ECO: setup and hold repair and its route    14:31:07  14:54:16  23.2
fill and GDS                                14:54:16  14:58:18  4.0
views                                       14:58:18  15:02:10  3.9
own checks                                  15:02:10  15:45:51  43.7
sign-off run S10                            15:45:51  16:21:51  36.0
==========================================  ========  ========  =======

2. Scan chains in tree order
============================

2.1 Cause
---------

Release 1.0 stitched the 32 chains once, at global placement, as a
serpentine through eight strips of the die (``flow/scan_stitch.tcl``),
before the clock tree existed. A QN-to-SI link has almost no delay of its
own, so a link from a flop clocked earlier to one clocked later needs a
hold buffer for the difference, and consecutive flops hung on different
leaf nets whose arrivals differ by up to the tree's skew. On R1's tree,
before the post-tree repair (``make scan_hold_report`` on R1's
``cts_tree.odb``)::

   cts_tree: fast, under 0 ps 519, 0 to 5 ps 570, 5 to 10 ps 1403, 10 to 15 ps 2478, 15 to 20 ps 2818, 20 to 30 ps 1096: 8884 SI pins under 30 ps of 9176

4,970 of the 9,176 scan inputs were under the tree stage's 15 ps hold
margin at FF, and 519 missed hold. The tree stage's log of R2 counts R1's
chains as they came from placement: ``2749 links within one leaf net, 6395
between leaf nets, 51759 um long``. R1's final layout held 4,444 hold
buffers serving scan inputs, 4,223 of them added by the tree stage (``make
cell_breakdown``, runs/release.rst, section 2.3).

2.2 Fix
-------

Flow commits d882f36 and 877f2a7:

- ``flow/scan_order.tcl``, sourced by the tree stage once the leaf groups
  are fixed and the branches padded, before the post-tree repair: the
  chains are stitched again in tree order, by the rule of the Boerne-UCF
  design specification, section 8. The flops of one leaf net follow each
  other; leaf nets follow in the order of falling mean clock arrival at
  FF, so that every link between leaf nets runs from the later arrival to
  the earlier; inside a leaf net the flops follow the shortest next step.
  The stage stops if a link runs from an earlier leaf net to a later one,
  or if the flops it stitched differ in number from the scan flops. The
  31 ``clk`` chains take near-equal shares along the serpentine of the
  leaf nets' centres; chain 31 holds the ``pclk`` flops. The scan ports
  keep their input and output buffers, and the repeaters that placement had
  put on the way to the old first and last flops are removed (112).
- ``flow/cts.tcl``, ``flow/route.tcl``: the func hold repairs of the tree
  stage and global route leave the SI pins out and repair every other
  endpoint to 15 ps as before; the scan inputs are repaired to a margin of
  their own, 10 ps (``scan_hold_margin``, ``flow/back_end.tcl``), in the
  tree stage's shift session and last at global route. A link is a few
  microns of wire within one leaf net, whose placement estimate differs
  little from the routed net, and the ECO repairs every scan input to 5 ps
  on the extracted layout as before.
- ``flow/scan_units.tcl``: the synchronizer units, shared by the stitch at
  placement and the order on the tree (placement is unchanged: R2's
  ``detail_place.odb`` equals R1's byte for byte).

The tree stage's log of R2 on the new order::

   scan order: as stitched at placement, 2749 links within one leaf net, 6395 between leaf nets, 51759 um long
   scan order: 9176 flops in 32 chains, 112 empty nets and 112 buffers removed
   scan order: flop-to-flop links 26226 um long, against 51759 um as stitched at placement
   scan order: 8467 links within one leaf net, 677 between leaf nets
   scan order: 0 links from an earlier leaf net to a later one at fast (mean arrivals)
   scan order: 153 links between leaf nets from an earlier flop to a later one, by at most 0.9 ps
   scan order: 8 links between stages of a synchronizer on two leaf nets, 7 links out of such a synchronizer, against the order by at most 0.4 ps

After the order, before any hold repair, on R2's ``cts_tree.odb``
(``make scan_hold_report``)::

   cts_tree: fast, under 0 ps 9, 0 to 5 ps 21, 5 to 10 ps 89, 10 to 15 ps 2046, 15 to 20 ps 5260, 20 to 30 ps 1328: 8753 SI pins under 30 ps of 9176

119 scan inputs are under the scan margin of 10 ps at FF and 9 miss hold,
against R1's 2,492 under 10 ps and 519 missing. The 153 links that run
from a flop clocked earlier to one clocked later, by at most 0.9 ps, are
the ends of two leaf nets' arrival ranges, whose means are in order. The 7
links out of a synchronizer whose stages hang on two leaf nets are placed
by the first stage's net, and run against the order by at most 0.4 ps.

The 31 ``clk`` chains hold 292 to 296 flops and chain 31 holds 74; a full
load or unload of every chain takes 296 shift cycles.

2.3 Trial T1
------------

The order was judged at the tree stage first, on R1's placement, in a build
folder of its own: 123 hold buffers serving scan inputs added by the tree
stage against R1's 4,223, and hold buffers at 3.21% of cell area after the
tree stage against 7.80%. The tree is built before the order, so its
buffers and leaf groups are R1's. A first version that ordered the flops
inside a leaf net by arrival as well left the tree stage with setup at SS
of 15.4 ps (R1: 37.9 ps) and 129 pads above the gates for enable setup
(R1: 40); ordering inside a leaf net by the shortest step (flow commit
d882f36) made the links 26,226 um long against 51,759 um in the placement
order, and gave 21.0 ps and 70 pads above the gates. Its tree stage
database is R2's byte for byte.

The first global route of T1 then found 1,809 endpoints under its 15 ps
hold margin, almost all scan inputs at 10 to 15 ps, and was stopped: the
global route stage repaired scan inputs to the flow's margin. Flow commit
877f2a7 repairs them to the scan margin there too, and T1 went on through
detailed route, the ECO, fill and views (``make views RUN=R2
FLOW_COMMIT=877f2a7``). Its LEF and Liberty are the views of aa727b6. On
T1's final layout: 139 hold buffers serving scan inputs, hold buffers at
3.32% of cell area, 55,527 placed cells, full-load standard-cell power
23.7179 mW at TT with idle at 13.15% (``make check-targets``, ``make
check-power``), and the LEF's PIN sections equal release 1.0's
(``tests/views/pins_equal.py``: ``PINS EQUAL``).

3. Verdict
==========

R2's ``make signoff`` ran every own check on the final layout, all of
which passed: floorplan and scan settings, four-state reset simulation,
gate check in all twelve bench runs and its case, random-start reset runs
and their case, clock report in both modes at SS and FF and its case, scan
shift through all 32 chains (9,176 flops, 424 cycles), hold buffers
(3.32%, 139 serving scan inputs), SLVT share (0%) and their case, idle and
full-load power (13.15%, 23.7179 mW) and their case, port budgets and
their cases, the cell breakdown, the LEF's PIN sections against release
1.0's (``PINS EQUAL``) and their case, and the scan hold report. Its
sign-off step, S10, compared R2's figures with the record that
aa727b6 carried, release 1.0's, and failed on it alone; ``make signoff``
ended with exit status 2 after 242 minutes (12:19:38 to 16:21:51), the
slower for the runs beside it::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  drc          3 of 3 items passed, 2150 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 8115.4, recorded as 8536.2 (within 171)
           fail setup_slack_ns: 0.012277, recorded as 0.053681 (within 0.0222)
           fail wire_length_um: 5.0804e+05, recorded as 5.4422e+05 (within 1.09e+04)
   SIGNOFF FAIL ucf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   make signoff: failed: signoff

Every other check of S10 passed.

The record of R2's layout had been written during R2 by S11, ``signoff run
signoff/ucf.toml --record`` from a clean checkout of aa727b6 on the build
folder of T1, whose databases R2 rebuilt byte for byte (``cts.odb``,
``detail_route.odb``, ``eco.odb`` and ``final.odb`` have the same bytes;
the GDS differs only in its time stamp). S11 gave ``SIGNOFF PASS ucf: 29
passed; not applicable: frozen, antenna, levels, faults, record``, and its
``runs/signoff.csv`` became commit 4757cc8. The release sign-off S12 ran
``signoff run signoff/ucf.toml --release`` from a clean checkout of 4757cc8
on R2's build folder, with an output folder of its own, from 15:03:25 to
15:43:44, beside the own checks of R2. Its verdict lines::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 528 s
   PASS  clocks       16 of 16 items passed, 2244 s
   PASS  ir           2 of 2 items passed, 2274 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 2410 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ucf: 30 passed; not applicable: frozen, antenna, levels, faults

Beside S12, the DRC deck ran on R2's layout with the draws of seeds 1 and
2, each with an output folder of its own (``signoff run signoff/ucf.toml
--only drc --seed 1`` and ``--seed 2``): both passed with no judged marker
(1,973 s and 1,998 s). The three draws of 116 windows may overlap, so at
most 348 of the 578 windows were checked.

A second record run, ``signoff run signoff/ucf.toml --record`` from a clean
checkout of 4757cc8 on R2's own build folder (S13, 15:47 to 16:22), gave
``SIGNOFF PASS ucf: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` and wrote a ``runs/signoff.csv`` equal to the committed
one, S11's.

The goals hold the die at 55,504 um2 (55,400 to 55,610) and 2.000 wide to
high (1.99 to 2.01). S12's mutant check caught 29 of 30 (survivor 14, as in
R1) and 20 of 20 in control logic.

4. Before and after
===================

The table compares release 1.0 (R1, sign-off run S8) with release 1.1 (R2,
sign-off run S12) on the extracted final layout. The own checks' figures
come from each run's ``make signoff``.

==============================  ========================  ========================
Figure                          R1, S8                    R2, S12
==============================  ========================  ========================
Sign-off verdict                SIGNOFF PASS, 30 passed,  SIGNOFF PASS, 30 passed,
                                with --release            with --release
Setup, func, SS                 +53.7 ps                  +12.3 ps
Hold, func, FF                  +5.3 ps                   +5.8 ps
Hold, func, SS                  +20.1 ps                  +19.5 ps
Hold, shift, FF                 +5.3 ps                   +5.8 ps
Hold, shift, SS                 +20.1 ps                  +14.3 ps
Clock latency, SS               274.9 to 330.6 ps         277.5 to 324.2 ps
Clock skew, SS / FF             55.7 / 38.6 ps            46.8 / 35.4 ps
Clock slew, every tree pin, SS  53.6 ps                   55.8 ps
Scan inputs under 10 ps at FF,  2,492 (519 missing)       119 (9 missing)
tree stage, before repair
Hold buffers                    6,802, 8.13% of cell      2,642, 3.32%
                                area
Hold buffers by path served     4,444 scan input, 931     139 scan input, 1,105
                                macro input, 857 port     macro input, 813 port
                                input, 570 register data  input, 585 register data
Standard-cell power, TT,        24.0068 mW                23.7179 mW
full load
Standard-cell power, TT, idle   3.0852 mW, 12.85%         3.1182 mW, 13.15%
Total power (sign-off, with     135.2 mW                  135.0 mW
macro estimates)
placed_cells                    59,659                    55,527
Cell area                       8,536.2 um2               8,115.4 um2
Wire length                     544,223 um                508,037 um
Die                             333.18 x 166.59 um        the same
Static drop, VDD / VSS          2.20% / 2.15%             2.20% / 2.15%
LEF PIN sections                -                         equal to R1's (1,159
                                                          pins)
Port budgets                    every arc fits            every arc fits
DRC deck, 0 judged markers      116 of 578 windows        116 of 578 windows in
                                                          S12, and the draws of
                                                          seeds 1 and 2
Longest chain                   294 flops                 296 flops
Scan shift check, final         32 chains, 422 cycles     32 chains, 424 cycles
netlist
==============================  ========================  ========================

The cell breakdown of R2, written by ``make cell_breakdown`` inside its
``make signoff`` (R1's is in ``runs/release.rst``, section 2.3):

=========================  =========  ==========  ============  ==============  ===  ======
Cells                      Placement  Clock tree  Global route  Detailed route  ECO   Total
=========================  =========  ==========  ============  ==============  ===  ======
Logic from synthesis          46,771           0             0               0    0  46,771
Repair buffers                 3,855         564             8               0    0   4,427
Leaf clock gates                   0         644             0               0    0     644
Clock tree buffers                 0         213             0               0    0     213
Clock pads above branches          0         184             0               0    0     184
Clock pads below gates             0         582             0               0    0     582
Gate enable buffers                0          62             0               0    0      62
Hold, scan input                   0         123            12               0    4     139
Hold, register data                0         577             8               0    0     585
Hold, macro input                  0       1,053            42               0   10   1,105
Hold, port input                   0         800            12               0    1     813
Tie cells                          2           0             0               0    0       2
Total                         50,628       4,802            82               0   15  55,527
=========================  =========  ==========  ============  ==============  ===  ======

R1's, from the same check inside R1's ``make signoff``:

=========================  =========  ==========  ============  ==============  ===  ======
Cells                      Placement  Clock tree  Global route  Detailed route  ECO   Total
=========================  =========  ==========  ============  ==============  ===  ======
Logic from synthesis          46,771           0             0               0    0  46,771
Repair buffers                 3,967         430             2               0    0   4,399
Leaf clock gates                   0         644             0               0    0     644
Clock tree buffers                 0         213             0               0    0     213
Clock pads above branches          0         154             0               0    0     154
Clock pads below gates             0         612             0               0    0     612
Gate enable buffers                0          62             0               0    0      62
Hold, scan input                   0       4,223           220               0    1   4,444
Hold, register data                0         551            19               0    0     570
Hold, macro input                  0         871            54               0    6     931
Hold, port input                   0         855             1               0    1     857
Tie cells                          2           0             0               0    0       2
Total                         50,740       8,615           296               0    8  59,659
=========================  =========  ==========  ============  ==============  ===  ======

The hold buffers fell by 4,160: 4,305 fewer serve scan inputs, while 174
more serve macro inputs, 15 more register data and 44 fewer port inputs.
The tree stage added 134 repair buffers more than in R1.
The 112 repair buffers that placement had put on the way to the old first
and last flops of the chains were removed by the order, which is why the
placement column holds 50,628 cells against the 50,740 that detailed
placement counts. The post-tree repair then buffered the new head and tail
nets (64 nets, 144 buffers).

5. Worst paths
==============

The worst paths of S12, from its slack check (R1's in ``runs/release.rst``,
section 5):

======================  ===========  ======================================================
Check                   Slack        Path
======================  ===========  ======================================================
setup, func, SS         +12.3 ps     ``u_clk_reset_sync.stage[2]`` to
                                     ``u_replace.tree_high[205]`` D
hold, func, FF          +5.8 ps      ``u_fill_queue.b_data[89]`` to the data macro
                                     ``u_data_array.g_way[3].g_chunk[0]`` ``wd_in[89]``
hold, func, SS          +19.5 ps     ``u_lookup.l2_valid`` to ``u_fill_queue.meta[3227]`` SI
hold, shift, FF         +5.8 ps      ``u_fill_queue.b_data[89]`` to the same macro input
hold, shift, SS         +14.3 ps     ``scan_in[13]`` to ``u_fill_path.pack.line_data[288]`` SI
setup, shift, SS        +705.4 ps    ``u_counters.snapshot[156]`` to ``u_apb.prdata[28]`` D
======================  ===========  ======================================================

6. Setup margin and trial T2
============================

Setup at SS fell from +53.7 ps in R1 to +12.3 ps in R2. The worst paths
start at ``u_clk_reset_sync.stage[2]``, the last stage of the ``clk``
reset synchronizer, whose QN drives the reset fan-out and, in tree order,
the tail of one chain to its output buffer on the east edge: after routing
that QN net carries 15 fF and 157 ps of slew at SS (T1's ECO extraction),
and the paths through its fan-out have 41 ps less setup slack than R1's
worst path. The same happens, less
sharply, wherever a link between leaf nets or a chain tail runs far: on
the same placement and order, trial T2's stitch counted 212 links and tails
longer than 20 um (its tree stage log, ``scan order: 212 links and tails
longer than 20.0 um buffered``), each on a QN net that also drives logic.
The model's clock-to-output of the ``ln_*`` outputs grew from 592.3 ps (R1)
to 636.2 ps (R2) at SS for the same reason (``make port_budgets``; section
8.2 of the integration notes), within its budget.

Trial T2 put a BUFx2 beside the launching flop of every link or tail longer
than 20 um, so that the QN net carries one buffer input and the buffer
drives the wire (212 buffers, ``runs/trials/scan_link_buffers.patch``,
generated by ``git diff`` in the trial's checkout, which was commit 8050316
with flow commit 877f2a7). On R1's placement, with everything else as in
T1, the flow's extraction read setup at SS +51.7 ps after detailed routing
(T1: +12.3 ps; R1: +53.7 ps in S8), and on T2's final
database 138 hold buffers serving scan inputs, hold buffers at 3.36% of
cell area, 55,742 placed cells, and full-load standard-cell power of
23.7351 mW with idle at 13.14% (``make check-targets``, ``make
check-power``). T2 ran after the release run had started, and the release
keeps T1's flow: its result is the next change of the flow, not part of
release 1.1. T2 was not streamed, and no sign-off run was made on it; its
hold at FF on the flow's final report is +0.6 ps, which sign-off has not
judged.

7. Layout
=========

.. image:: images/layout_r2.png

8. Failed, not run or not met
=============================

Failed:

- S10, the sign-off step of R2's single ``make signoff`` call, failed on
  its record check alone, since commit aa727b6 carried release 1.0's
  record (section 3). S12 then passed from the next commit on R2's build
  folder, and the release run R3 from b30e1be passed in one call (S15,
  section 1.1).
- The first global route of T1 found 1,809 endpoints under its 15 ps hold
  margin, almost all scan inputs, and was stopped (section 2.3).

Not run or partly run:

- The DRC deck ran on three draws of 116 of the die's 578 windows (the
  default draw in S12 and S15, seeds 1 and 2 on R2); the windows outside
  them were not checked.
- The clock report and the port budgets are made at SS and FF only; the
  sign-off command times TT as well.
- Trial T2 was not streamed or signed off (section 6); trial T3, T2's
  routed database through the ECO with a settle round, was, and is the
  candidate of the next release (``runs/trial_t3.rst``).
- Mutant seeds 1 and 2 were not run again; the RTL is that of release 1.0.
- ``.ci/run`` passed on clean clones of a88fe0a (24.5 minutes, beside trial
  T1) and of 4757cc8 (49 minutes, beside R2's own checks, S12 and the DRC
  draws, exit 0, empty HOME), and on clean clones of b30e1be (29.8 minutes,
  beside R3's stages and trial T3), e33af7b (26.5 minutes, beside R3's
  own checks and sign-off and T3's DRC draws) and df011b9 (20.7 minutes,
  on an idle machine).

Weaknesses left standing:

- Setup at SS has 12.3 ps of margin against R1's 53.7 ps (section 6); the
  fix is in the flow from commit 692543b on, and its trial T3 signed off
  at +51.8 ps (S14), but it is not in release 1.1.
- Hold at FF has 5.8 ps of margin, the ECO's 5 ps margin on the flow's
  extraction, on top of the 10 ps hold uncertainty.
- The clock slew at SS reaches 55.8 ps at a leaf gate's clock input
  against R1's 53.6 ps, within the 60 ps limit.
- The idle power ratio rose from 12.85% to 13.15%: with more setup slack
  taken by the scan links, the tree stage moved 582 pads below the leaf
  gates, against 612 in R1, and left 70 above them for enable setup,
  against 40, and the full load fell.
- 153 links between leaf nets run from a flop clocked earlier than the
  capturing one, by at most 0.9 ps at FF on placement parasitics (the ends
  of two leaf nets' overlapping arrival ranges), and 7 links leave a
  synchronizer on two leaf nets against the order by at most 0.4 ps. They
  are repaired like every other scan input; no lockup latch is used.
- Sign-off mutant 14 is caught by the own gate check only and mutant 8 of
  seed 2 by the own random-start reset runs only.
- In the cell breakdown, a hold buffer that serves both a scan input and a
  data or macro pin counts with the data or macro input. The picture's
  legend sorts cells by its own name rules, so its hold buffer and clock
  tree counts (2,638 and 1,628) differ from the breakdown's (2,642 and
  1,685).
- The idle and full-load power figures are estimates at TT with the macros
  left out.
