.. ============================================================================
.. release_1_2.rst    release 1.2 and its release run R4
.. ============================================================================

=================
Release 1.2, R4
=================

1. Run
======

Release 1.2 is commit cbe34a9. Its release run R4 was made from a clean
checkout of cbe34a9 with an empty build folder, eight threads in every
stage, as one call, with no commit moved in during the run:

.. code-block:: sh

   git clone /work/main ucf_r4                     # at cbe34a9
   ln -s /var/cache/boerne-ucf/r4 build            # empty folder
   make signoff RUN=R4 FLOW_COMMIT=dd5d957 SIGNOFF_ARGS=--release

``FLOW_COMMIT`` names the last commit that changed the flow (dd5d957, which
made the ECO's repair one procedure), and it is written into the views.
Commit cbe34a9 carries the RTL, testbench, constraints and outline of
release 1.1, the flow of dd5d957, the record of trial T3
(``runs/signoff.csv``) and T3's views with R4 named in their header.

The call built every stage and ran every own check, all of which passed:
floorplan and scan settings, four-state reset simulation, gate check in all
twelve bench runs and its case, random-start reset runs and their case,
clock report in both modes at SS and FF and its case, scan shift through
all 32 chains (9,176 flops, 424 cycles), hold buffers (3.36%, 138 serving
scan inputs), SLVT share (0%) and their case, idle and full-load power
(13.14%, 23.7351 mW) and their case, port budgets and their cases, the
cell breakdown, the LEF's PIN sections against release 1.0's (``PINS
EQUAL``) and their case, and the scan hold report. Its sign-off step, run
S17, passed every check, and ``make signoff`` ended with exit status 0
after 219.5 minutes (22:48:33 to 02:28:05). Some of S17's verdict lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 563 s
           note: survivor 14 (all): rtl/ucf_fill_path.sv:109: u_fill_path.busy stuck at 1
   PASS  drc          3 of 3 items passed, 1777 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ucf: 30 passed; not applicable: frozen, antenna, levels, faults

S17's record check compared R4's figures with T3's record, which cbe34a9
carries, and every figure of S17 equals S14's apart from the RTL
simulation's run time. The goals hold the die at 55,504 um2 (55,400 to
55,610) and 2.000 wide to high (1.99 to 2.01).

R4's GDS differs from T3's in its time stamps (section 2), so T3's DRC
draws do not stand for it. The deck ran on R4's GDS with the draws of
seeds 1 and 2, each in a run of its own with its own output folder
(``signoff run signoff/ucf.toml --only drc --seed 1 -j 2`` and ``--seed
2``), from 01:35 to 02:52, beside R4's own checks and S17. Both passed with
no judged marker (4,635 s and 4,625 s). With S17's default draw, the
deck ran on three draws of 116 of the die's 578 windows, which may
overlap.

After the call, a record run on R4's build folder, ``signoff run
signoff/ucf.toml --record -j 6`` from the same checkout with an output
folder of its own (S18, 02:37 to 03:24), gave ``SIGNOFF PASS ucf: 29
passed; not applicable: frozen, antenna, levels, faults, record`` and
wrote a ``runs/signoff.csv`` equal byte for byte to the one that cbe34a9
carries, so no new record was committed.

``.ci/run`` passed on clean clones of cbe34a9 (22.6 minutes, beside R4's
first stages), of 064ecf3 (28.9 minutes, beside S18) and of ab93703
(26.2 minutes, with no other run on the machine), each with exit status 0
and an empty HOME.

The stages took the times below, read from the modification times of
their logs and databases. A CI run ran beside the first stages, two
mutant draws beside detailed route, and two DRC draws beside the own
checks and S17.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
synthesis                                   22:48:33  22:51:27  2.9
floorplan to detailed placement             22:51:27  23:02:04  10.6
clock tree, chains in tree order            23:02:04  23:16:33  14.5
global route                                23:16:33  23:28:11  11.6
detailed route                              23:28:11  00:15:24  47.2
ECO: extraction                             00:15:24  00:17:15  1.9
ECO: clock slew repair and its route        00:17:15  00:36:12  18.9
ECO: extraction after the clock repair      00:36:12  00:38:41  2.5
ECO: shift session                          00:38:41  00:40:24  1.7
ECO: setup and hold repair and its route    00:40:24  01:03:55  23.5
ECO: extraction after the repair            01:03:55  01:05:46  1.9
ECO: settle session                         01:05:46  01:29:40  23.9
fill and GDS                                01:29:40  01:31:51  2.2
views                                       01:31:51  01:34:19  2.5
own checks                                  01:34:19  01:58:20  24.0
sign-off run S17                            01:58:20  02:28:05  29.8
==========================================  ========  ========  =======

2. Change
=========

Release 1.1 stitched the scan chains in tree order at the clock tree stage
(``runs/release_1_1.rst``, section 2), which cut the hold buffers serving
scan inputs from 4,444 to 139 but gave back 41.4 ps of setup at SS (+12.3
ps in R3 against +53.7 ps in R1). In tree order a link between leaf nets or
a chain's tail to its output buffer on the east edge runs up to about
110 um, on a QN net that also drives logic. The worst path of R3 started at
``u_clk_reset_sync.stage[2]``, whose QN carried such a tail and the reset
fan-out.

Release 1.2 makes two changes to the flow (Boerne-UCF design specification,
sections 8 and 11):

- ``flow/scan_order.tcl`` puts a BUFx2 beside the launching flop of every
  link or tail longer than 20 um, so that the QN net carries one buffer
  input and the buffer drives the wire. R4's tree stage log::

     scan order: flop-to-flop links 26226 um long, against 51759 um as stitched at placement
     scan order: 212 links and tails longer than 20.0 um buffered at their launching flop

- ``flow/eco.tcl`` extracts the repaired database (session
  ``extract_repair``) and repairs once more what that extraction reads
  short of setup or of the ECO's 5 ps hold margin (session ``settle``),
  since the repair session sees its own new nets without parasitics. On
  trial T2, which had the first change alone, the repair read every hold
  endpoint at 5.0 ps or more and the final extraction read +0.6 ps at FF.

R4's ECO log shows both rounds. The repair read hold at FF short of its
margin on the extraction after the clock repair and repaired it, the
settle session read +0.6 ps on the extraction of the repaired layout and
added one hold buffer, and sign-off reads +5.0 ps::

   eco repair: extracted setup 51.8 ps, hold -0.4 ps
   eco settle: extracted setup 51.8 ps, hold 0.6 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco settle violations: 0

Both changes were judged first on trials T2 and T3, in build folders of
their own (``runs/trial_t3.rst``). T3 was put together from T2's
databases, so R4 is the first run that builds this flow's layout from an
empty build folder.

R4 rebuilt T3's layout. Its databases from detailed placement to the final
layout (``detail_place``, ``cts``, ``global_route``, ``detail_route``,
``eco_clock``, ``eco_shift``, ``eco_repair``, ``eco`` and ``final``), the
DEF and the final netlist have the same bytes as T3's (``md5sum``). The
synthesized netlist differs only in the source paths that Yosys writes
into it, and the SPEF only in its date. The LEF and both Liberty files
that R4 wrote equal the committed ones byte for byte. The GDS differs from
T3's in 588 bytes, the time stamps of its 49 structures, so its checksum
differs and the DRC draws of seeds 1 and 2 were run again on R4's GDS
(section 1). Every own check wrote the same figures as T3's (cell
breakdown, clock tables and summaries, port budgets, hold buffers, power)
apart from the run's name.

3. Before and after
===================

The table compares release 1.0 (R1, sign-off run S8), release 1.1 (R3,
sign-off run S15) and release 1.2 (R4, sign-off run S17) on the extracted
final layout. The own checks' figures come from each run's ``make
signoff``.

==============================  =================  =================  =================
Figure                          R1, S8             R3, S15            R4, S17
==============================  =================  =================  =================
Sign-off verdict                SIGNOFF PASS, 30   SIGNOFF PASS, 30   SIGNOFF PASS, 30
                                passed, release    passed, release    passed, release
Setup, func, SS                 +53.7 ps           +12.3 ps           +51.8 ps
Setup, func, FF                 +374.6 ps          +348.2 ps          +382.6 ps
Hold, func, SS                  +20.1 ps           +19.5 ps           +21.5 ps
Hold, func, FF                  +5.3 ps            +5.8 ps            +5.0 ps
Setup, shift, SS                +704.9 ps          +705.4 ps          +703.9 ps
Setup, shift, FF                +845.8 ps          +845.3 ps          +844.4 ps
Hold, shift, SS                 +20.1 ps           +14.3 ps           +21.5 ps
Hold, shift, FF                 +5.3 ps            +5.8 ps            +5.0 ps
Clock latency, clk, SS          274.9 to 330.6 ps  277.5 to 324.2 ps  281.7 to 332.4 ps
Clock latency, clk, FF          175.8 to 214.4 ps  177.3 to 212.7 ps  178.3 to 218.5 ps
Clock skew, clk, SS / FF        55.7 / 38.6 ps     46.8 / 35.4 ps     50.7 / 40.2 ps
Clock slew, tree, SS / FF       53.6 / 47.0 ps     55.8 / 46.5 ps     54.1 / 47.0 ps
``ln_*`` clock to output, SS    592.3 ps           636.2 ps           571.8 ps
Hold buffers                    6,802, 8.13%       2,642, 3.32%       2,676, 3.36%
Hold, scan input                4,444              139                138
Hold, macro input               931                1,105              1,138
Hold, port input                857                813                807
Hold, register data             570                585                593
Scan link buffers               0                  0                  212
Standard-cell power, TT, full   24.0068 mW         23.7179 mW         23.7351 mW
load
Standard-cell power, TT, idle   3.0852 mW, 12.85%  3.1182 mW, 13.15%  3.1184 mW, 13.14%
Total power (sign-off, macro    135.2 mW           135.0 mW           135.0 mW
estimates included)
placed_cells                    59,659             55,527             55,743
Cell area                       8,536.2 um2        8,115.4 um2        8,129.4 um2
Wire length                     544,223 um         508,037 um         510,348 um
Static drop, VDD / VSS          2.20% / 2.15%      2.20% / 2.15%      2.20% / 2.15%
LEF PIN sections                -                  equal to R1's      equal to R1's
Port budgets                    every arc fits     every arc fits     every arc fits
Scan shift check, final         32 chains, 422     32 chains, 424     32 chains, 424
netlist                         cycles             cycles             cycles
==============================  =================  =================  =================

The cell breakdown of R4, written by ``make cell_breakdown`` inside its
``make signoff`` (R3's is in ``runs/release_1_1.rst``, section 4, under
R2, whose layout R3 rebuilt, and R1's in ``runs/release.rst``, section
2.3):

=========================  =========  ==========  ============  ==============  ===  ======
Cells                      Placement  Clock tree  Global route  Detailed route  ECO   Total
=========================  =========  ==========  ============  ==============  ===  ======
Logic from synthesis          46,771           0             0               0    0  46,771
Repair buffers                 3,855         541             1               0    0   4,397
Leaf clock gates                   0         644             0               0    0     644
Clock tree buffers                 0         213             0               0    0     213
Clock pads above branches          0         184             0               0    0     184
Clock pads below gates             0         582             0               0    0     582
Gate enable buffers                0          62             0               0    0      62
Scan link buffers                  0         212             0               0    0     212
Hold, scan input                   0         120            13               0    5     138
Hold, register data                0         584             9               0    0     593
Hold, macro input                  0       1,076            59               0    3   1,138
Hold, port input                   0         799             6               0    2     807
Tie cells                          2           0             0               0    0       2
Total                         50,628       5,017            88               0   10  55,743
=========================  =========  ==========  ============  ==============  ===  ======

Against R3, R4 adds the 212 scan link buffers. Its repair buffers fell by
30, 23 of them at the tree stage, and its hold buffers rose by 34, 33 of
them at macro inputs.

4. Worst paths
==============

The worst path of each check at SS and FF, from the timing reports of S17
and, for R1 and R3, of S8 and S15. In shift mode the worst setup paths are
the APB counter snapshot paths under their maximum delay.

=================  =========  =========  =========  ====================================================
Check              R1, S8     R3, S15    R4, S17    Path of R4
=================  =========  =========  =========  ====================================================
setup, func, SS    +53.7 ps   +12.3 ps   +51.8 ps   ``u_tag_array.g_way[3].u_tag.u_macro`` to
                                                    ``u_replace.tree_root[31]`` D (R1 the same; R3
                                                    ``u_clk_reset_sync.stage[2]`` to
                                                    ``u_replace.tree_high[205]``)
setup, func, FF    +374.6 ps  +348.2 ps  +382.6 ps  ``u_tag_array.g_way[0].u_tag.u_macro`` to
                                                    ``u_replace.tree_root[232]`` D (R1 and R3
                                                    ``u_lookup.ln_hit`` to the port ``ln_hit``)
hold, func, SS     +20.1 ps   +19.5 ps   +21.5 ps   ``lk_addr[41]`` to ``u_lookup.l1_addr[41]`` D
hold, func, FF     +5.3 ps    +5.8 ps    +5.0 ps    ``u_fill_queue.b_data[128]`` to
                                                    ``u_data_array.g_way[1].g_chunk[1]`` ``wd_in[0]``
setup, shift, SS   +704.9 ps  +705.4 ps  +703.9 ps  ``u_counters.snapshot[156]`` to
                                                    ``u_apb.prdata[28]`` D
setup, shift, FF   +845.8 ps  +845.3 ps  +844.4 ps  the same
hold, shift, SS    +20.1 ps   +14.3 ps   +21.5 ps   ``lk_addr[41]`` to ``u_lookup.l1_addr[41]`` D
                                                    (R3 ``scan_in[13]`` to a scan input)
hold, shift, FF    +5.3 ps    +5.8 ps    +5.0 ps    as in func
=================  =========  =========  =========  ====================================================

5. Layout
=========

.. image:: images/layout_r4.png

Drawn by ``make layout_image`` on R4's final database
(``images/layout_r4_small.png`` is the smaller copy). The 212 scan link
buffers carry no unit in their names and are drawn in the colour of the
unit that they drive.

6. Failed, not run or not met
=============================

Failed: nothing in R4. Every stage, every own check and S17 passed.

Not run or partly run:

- The DRC deck ran on three draws of 116 of the die's 578 windows on R4's
  GDS (the default draw in S17, seeds 1 and 2 in runs of their own), which
  may overlap, so at most 348 windows were checked.
- The clock report and the port budgets are made at SS and FF only. The
  sign-off command times TT as well.
- Pin sides are checked by the floorplan check on the placed database only.

Weaknesses left standing:

- Hold at FF has 5.0 ps of margin in func and shift, the ECO's margin on
  the flow's extraction, on top of the 10 ps hold uncertainty. It is below
  R1's 5.3 ps and R3's 5.8 ps.
- Clock latency at SS reaches 332.4 ps against the 350 ps limit, 1.8 ps
  later than R1 and 8.2 ps later than R3.
- Setup at SS is 1.9 ps below R1's, on the same tag macro read path.
- Sign-off mutant 14 is caught by the own gate check only, and mutant 8 of
  seed 2 by the own random-start reset runs only (S17 lists 14 as the
  survivor of its draw, 29 of 30 and 20 of 20 in control logic).
- In the cell breakdown a hold buffer that serves both a scan input and a
  data or macro pin counts with the data or macro input. The flow's final
  report counts only the cells named ``hold*`` (272.6 um2, 3.35%), while
  the target check also counts the delay cells (``HB*``) that serve only
  hold (273.08 um2, 3.36%). The picture's legend sorts cells by its own
  name rules, so its hold buffer and clock tree counts (2,671 and 1,628)
  differ from the breakdown's (2,676 and 1,685).
- SRAM timing, the idle and full-load power and the IR drop rest on
  abstract macro models and are estimates.
