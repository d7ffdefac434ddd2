.. ============================================================================
.. trial_t7.rst    trials T7 and T8, the ECO's undo on T5, and the metal-only
..                 trial E2
.. ============================================================================

==============================================================
Trials T7 and T8, and the metal-only trial E2 on T7's layout
==============================================================

1. What they are
================

Trial T5 (``runs/trial_t5.rst``) built the first layout with spare cells,
and its ECO could not route the resize of six register file clock buffers
that its extraction read at 64 to 65 ps of slew at SS. T7 and T8 move
that sizing, and a second repeater pass for the tree net that T5 left at
66.9 ps, into the tree stage, so that the ECO's slew session finds nothing
to do. T7 is the first candidate of release 1.3 that reached a final
layout and a sign-off run; T8 takes the change meant to mend T7's
full-load power, and was stopped before a final layout. Run T5R reran
T5's ECO clock session with the undo of section 4. Runs E2 and E3 took
spare buffers through the metal-only stage on T7's final layout and
through sign-off runs with ``[frozen]``; E3's patch mends T7's one
sign-off miss, a slew, with a spare.

None of them is a release. Release 1.3 is the one-call run from an empty
build folder (``make signoff RUN=R5 ...``), which has not been made.

2. How they were made
=====================

Each trial ran in a checkout of flow commit 449a144, eight threads, with a
build folder that held a copy of T5's databases up to detailed placement.
T5's databases up to the placement repair are release 1.2's (run R4), and
its spares and detailed placement are its own (flow commit 4fb376b); the
content stamps of those stages matched, so each trial started at the tree
stage. The files of later commits copied into the checkouts are named
below. The copy of ``flow/back_end.tcl`` in them still holds the unused
``switch_mode`` procedure that main removed in commit 1b7ffa3.

======  ====================================================  ==========================
Run     Files newer than flow commit 449a144                  Stages run
======  ====================================================  ==========================
T7      ``flow/eco.tcl`` of 89b8613 (setup margin, undo)      tree to sign-off
        ``tests/targets/damage.tcl`` of 4b06d4f and           (by hand, after the run)
        ``flow/cell_breakdown.tcl`` of 6880809
T8      ``flow/cts.tcl`` of 4b06d4f, ``flow/eco.tcl`` of      tree to sign-off
        91fde20 (slew repair), ``tests/targets/damage.tcl``
        of 4b06d4f, ``flow/cell_breakdown.tcl`` of 6880809
T5R     ``flow/eco.tcl`` of 7f79153, on T5's routed database  ECO clock session only
E2      main at 89b8613 (``make eco_metal``), base T7         patch to GDS, sign-off
E3      main at 91fde20, base T7                              patch to GDS, sign-off
======  ====================================================  ==========================

T7's first ECO ran with the ``flow/eco.tcl`` of 449a144. Its clock
session found no clock net over its goal, and its repair session found no
setup violation at +34.9 ps, inserted two hold buffers and was stopped in
its route at 12:31 to add the setup margin of section 3. The ECO then ran
again from its first session.

3. The tree stage
=================

Two changes of ``flow/cts.tcl`` (specification, section 11):

- A register file has two clock pins of 25 fF each, and behind a BUFx12
  its clock read 64 to 67 ps at SS once extracted (R4, T5). Its buffer at
  the clock pins is now a BUFx16f from the start (commit 449a144), as the
  ECO made it in R4.
- A tree net still over the slew limit behind a BUFx24 is repeated once
  more with repeaters at most 42.5 um apart, so that a lone load beyond
  20 um gets one. In T5, ``clknet_3_5_0_clk`` drove leaf buffers 55 and
  63 um away on wires of their own and read 81.5 ps on placement
  parasitics and 66.9 ps extracted. T7 took this pass for every net over
  the 52 ps goal; T8 (commit 4b06d4f) only for nets over the 60 ps limit,
  for the reason in section 5.

From ``cts.log``, on placement parasitics at SS:

==============================  ===========  ===========  ===========  ===========
Figure                          R4           T5           T7           T8
==============================  ===========  ===========  ===========  ===========
Worst tree net after repeaters  55.9 ps      81.5 ps      51.9 ps      52.3 ps
Nets over 60 ps                 0            2            0            0
Second-pass nets                \-           \-           3            2
Latest register branch          338.9 ps     320.3 ps     336.0 ps     321.0 ps
Pads at the branches            665          283          591          267
Setup after the tree            \-           +39.7 ps     +41.4 ps     +39.7 ps
Hold at FF after the tree       \-           +14.4 ps     +13.9 ps     +14.0 ps
==============================  ===========  ===========  ===========  ===========

4. Undoing a clock fix that cannot be routed (T5R)
==================================================

The ECO's clock slew session now undoes any of its fixes within 15 um of
a short that its three marker rounds leave: a resized buffer gets its
master and place back, an added repeater is taken out and its loads go
back to the net it split, the nets of the shorts lose their wires, and
the rest is routed again (commits c4764a8 and 7f79153). T5R ran that
session on a copy of T5's routed database and its extraction, at six
threads, beside T7 and T8. The first run stopped at once on a name clash
in the new code (the list of fixes took the name of the session's count),
which 7f79153 mended. The second run resized the same six register file
buffers as T5 and gave five of the eight loads of ``clknet_3_5_0_clk`` a
BUFx16f halfway to them; the route and its three marker rounds left the
same five shorts as in T5. The session then undid the resizes of slots 2
to 5, whose buffers stand within 15 um of a short, and routed again.
That route's first pass ended with 32 violations, and T5R was stopped in
its second pass at 14:38, to give its six threads to T8 and E3. Whether the
undo leaves a clean route, and the slews that the kept fixes then give,
was not seen. On T7 and T8 the undo was not needed.

5. T7
=====

Global route: overflow 0, setup +32.9 ps at SS and hold +10.1 ps at FF.
Detailed route: 47 minutes, 0 violations. The ECO's extraction read
+34.9 ps of setup at SS, on a reset path
(``u_clk_reset_sync.stage[2]`` to ``u_replace.tree_high[205]``, through
placement repair buffers BUFx2 with 33 and 42 loads at 185 to 197 ps of
slew), and +3.3 ps of hold at FF. The next setup endpoint stood at
+53.4 ps, on the tag macro read path of R4.

The ECO (12:33 to 13:09, eight threads):

- clock: no clock net within 4 ps of the 60 ps limit at SS, so no fix and
  no route;
- shift: delay cells ahead of three scan inputs under 5 ps at FF, worst
  -8.1 ps at ``u_fill_queue.b_data[312]$_DFFE_PP_/SI``;
- repair: setup repaired up to 55 ps (commit 89b8613), three endpoints,
  one gate resized and one cloned, two hold buffers; 16 nets routed again,
  0 violations;
- settle: its extraction read +60.1 ps of setup at SS and +6.2 ps of hold
  at FF, so the repaired database was kept.

Own checks of ``make signoff RUN=T7``, on the final database:

======================================  ==============================  ============================
Check                                   T7                              R4
======================================  ==============================  ============================
Spares, placement to final (check)      1,360 spares, 17 masters at     \-
                                        every stage; 1.78% of
                                        8,279.8 um2; farthest logic
                                        cell 34.8 um; PASS
Clock latency, SS / FF                  265.5 to 329.3 ps /             281.7 to 332.4 ps /
                                        170.4 to 216.0 ps               178.3 to 218.5 ps
Clock skew, SS / FF                     63.8 ps / 45.5 ps               50.7 ps / 40.2 ps
Clock slew, SS / FF                     54.6 ps / 42.8 ps               54.1 ps / 47.0 ps
Scan shift                              32 chains, 422 cycles, PASS     PASS
Hold buffers, share of cell area        3.09% (2,513)                   3.36% (2,676)
Hold buffers serving scan inputs        127                             138
Full-load power, TT                     24.0471 mW, FAIL                23.7351 mW
Idle, share of full load                13.29%                          13.14%
Port budgets                            every arc fits                  every arc fits
LEF PIN sections                        equal to release 1.0's          equal
Placed cells                            57,031                          55,743
======================================  ==============================  ============================

Two own checks and the layout picture failed on T7 for reasons of their
own scripts, each mended on main and run again by hand on T7's build:

- ``check-targets-case``: the damage case swapped the masters of the
  spares, which are dont_touch, and odb refused (ODB-0368), so the case
  stopped before its checks. It now leaves dont_touch cells alone
  (commit 4b06d4f), and on T7's final database all four of its failures
  were reported.
- ``cell_breakdown``: the ECO's setup repair cloned one OA21x2
  (``clone13724``), a name the breakdown did not know. Clones now have a
  row of their own (commit 6880809); on T7: 57,031 cells, 1,360 spares in
  their own row.
- The layout picture's legend ran past its frame (commit 51d8fdc).

T7's full-load power missed the goal. Against R4, its sequential power
rose 0.116 mW (the 110 spare flops' clock pins) and its clock network
0.226 mW, while T5's routed layout had read 0.71 mW less clock power than
R4. The second repeater pass had put a BUFx16f 14 um from the BUFx24 of
``clknet_3_6_0_clk`` (52.3 ps on placement parasitics, under the limit),
on the way to the latest branches (``u_replace_gate`` clones), which rose
from 320.3 to 336.0 ps at SS; every other branch was padded towards them,
591 pads against T5's 283. T8 takes the second pass only for nets over
the limit.

Sign-off step S19 (``signoff run signoff/ucf.toml --record`` in T7's
``make signoff``): ``SIGNOFF FAIL ucf (not signed off): 27 passed;
failed: electrical, rebuilt``. ``rebuilt`` compares the views with the
committed ones, which are release 1.2's, and fails on any trial.
``electrical`` failed on slew at eight loads of ``net7841`` (a BUFx5 of
the placement repair with 31 loads): 329.5 ps at SS and 323.9 ps at FF
against 320 ps. The flow's own extraction of T7's final layout reads the
same eight pins over the limit; the ECO repaired slew nowhere after the
placement stages. From commit 91fde20 on, its repair and settle sessions
run the slew and load repair on the extracted layout with a 5% margin,
ahead of the timing repair. S19's other figures: setup at SS +60.1 ps,
hold +6.2 ps, 8,288.7 um2 of cell area, 5.1548e+05 um of wire.

.. image:: images/layout_t7.png

Drawn by ``flow/layout_image.py`` of commit 51d8fdc on T7's final database
(``images/layout_t7_small.png`` is the smaller copy). The 50 spare clusters
are drawn in green, each cell enlarged by 1.5 um so that a cluster shows at
this scale.

6. T8
=====

T8 started at 13:42 from the same copy of T5's databases, with the second
repeater pass limited to nets over 60 ps. Its tree figures are in section
3: latest branch 321.0 ps and 267 pads, against T7's 336.0 ps and 591.
Global route: overflow 0, setup +46.5 ps at SS, hold +10.0 ps at FF.
Detailed route: 43 minutes, 0 violations, beside E3 and its sign-off run.
The ECO's first extraction read +41.7 ps of setup at SS and -7.7 ps of
hold at FF. Its clock session found one net within 4 ps of the limit,
``clknet_leaf_26_clk`` at 56.5 ps at SS, and made its driver a BUFx16f; the
route of that change stopped once on a pin without access point
(DRT-1231, ``u_data_array.g_way[3].g_chunk[1].u_data.u_macro/wd_in[121]``),
whose net lost its wires, and was routed again. That route left one short
on M4 at (135.64, 89.95) um between ``clkbuf_repeat_19_net``, the tree net
that feeds the resized buffer, and the signal net ``net7351``, 27 um from
the buffer, and the first marker round, which cleared both nets, left the
same short. This is T5's pattern again on a single net. One likely cause,
not yet checked, is that every marker round routes the cleared nets in the
same global route guides, since the incremental global route ends before
the first detailed route. The short lies beyond the 15 um within which the
session undoes a fix, so after its last round the session would have kept
the routed database and left the net at 56.5 ps, under the 60 ps limit.

T8 was stopped by hand at 16:15, in its first marker round, to give the
machine to the CI run. Its databases up to detailed routing are kept. Its
ECO, views, own checks and sign-off have not run, and its power, the
figure that T7 missed, has not been measured.

T8's ECO was run again later from its first session; ``runs/trial_t8.rst``
records it.

7. The metal-only trials E2 and E3 on T7's layout
=================================================

E2 ran ``make eco_metal BASE=<T7's build> PATCH=tests/cases/eco/trial_rebuffer.patch
ECO_BUILD=<its own folder> THREADS=8`` from main at commit 89b8613, and then
``signoff run signoff/ucf_eco.toml -D base=<T7's build> -D eco=<E2's folder>
--out <a folder of its own>`` (sign-off step S20).

==================================  ================================================
Figure                              E2
==================================  ================================================
Spares taken                        ``spare_c05_bufx4f_0``
Loads moved                         the nine loads of ``_03999_``
                                    (``u_fill_path.pack.line_tag[6]``) 72.1 to
                                    79.4 um from its flop, onto the new net
                                    ``eco_line_tag_6_far``
Nets routed again                   3: ``_03999_``, ``eco_line_tag_6_far``,
                                    ``spare_c05_tie_0``
Cells against the base              179,673, each with the base's master, place
                                    and status (the stage's own count)
Patch session                       26.5 minutes (13:16:40 to 13:43:10), of
                                    which detailed route 18.5; no marker round
Stage to GDS                        40.6 minutes, beside T8 and T7's sign-off
Setup at SS, before / after, func   +60.1 / +60.1 ps
Hold at FF, before / after, func    +6.2 / +6.2 ps
Hold at FF, before / after, shift   +6.2 / +6.2 ps
S20 ``[frozen]``                    PASS: base layers, pins and outline 0 changes;
                                    0 cells added, removed, resized or moved;
                                    3 nets rerouted
S20 verdict                         SIGNOFF FAIL: 29 passed, failed electrical
==================================  ================================================

S20's ``equiv`` (against the base's synthesised netlist) and ``rtl`` passed.
Its ``electrical`` failure is T7's: the same eight loads of ``net7841`` over
320 ps (section 5), which E2's patch does not touch. Run E3 takes that miss
as a metal-only change: ``tests/cases/eco/trial_slew.patch`` moves the
eleven loads of ``net7841`` more than 40 um from its driver behind
``spare_c08_bufx4f_0``, which stands among them, and repeats E2's change.
E3 ran the same way, at six threads (sign-off step S21):

==================================  ================================================
Figure                              E3
==================================  ================================================
Spares taken                        ``spare_c08_bufx4f_0``, ``spare_c05_bufx4f_0``
Loads moved                         eleven loads of ``net7841`` 41.3 to 51.8 um
                                    from its driver onto ``eco_net7841_far``, and
                                    E2's nine loads of ``_03999_``
Nets routed again                   6 by the stage's count: ``_03999_``,
                                    ``eco_line_tag_6_far``, ``eco_net7841_far``,
                                    ``net7841``, ``spare_c05_tie_0``,
                                    ``spare_c08_tie_0``; 7 by ``[frozen]``
Cells against the base              179,673, each with the base's master, place
                                    and status
Patch session                       27.9 minutes (14:38:18 to 15:06:10), of
                                    which detailed route 19.9; no marker round
Stage to GDS                        36.1 minutes
Setup at SS / hold at FF, func      +60.1 / +6.2 ps before and after
S21 ``[frozen]``                    PASS: base layers, pins and outline 0 changes;
                                    0 cells added, removed, resized or moved
S21 ``electrical``                  PASS, 13 of 13 (T7 and E2: 9 of 13)
S21 verdict                         SIGNOFF PASS ucf: 30 passed; not applicable:
                                    antenna, rebuilt, levels, faults (25 minutes)
==================================  ================================================

E3 is thus a metal-only change on a layout with spares that mends a sign-off
miss of its base with a spare alone and signs off. Its base is T7, a
candidate that misses the power goal, not release 1.3's layout.

8. Open and not run
===================

- Release 1.3 has not been built. The next candidate is T8. Its build
  folder keeps every database up to detailed routing, so that ``make
  signoff`` in its checkout continues from the ECO. Once T8's own checks
  and sign-off run pass, its views are written again with the release
  run's name (``make views RUN=R5 FLOW_COMMIT=91fde20`` on a copy of its
  final database), committed with its ``runs/signoff.csv``, and the release
  run ``make signoff RUN=R5 FLOW_COMMIT=91fde20 SIGNOFF_ARGS=--release``
  is started from a clean checkout of that commit.
- T7 misses the full-load power goal (24.0471 mW against 24.0068 mW) and
  failed S19's ``electrical`` on eight loads of ``net7841`` (329.5 ps
  against 320 ps at SS). The flow changes for both (4b06d4f and 91fde20)
  have not yet been seen on a final layout.
- The undo of section 4 was stopped in its route on T5R, so its result on
  a routed layout was not seen. Its 15 um radius does not reach T8's
  short, 27 um from the resized buffer on the net that feeds it.
- Why a short beside a resized clock buffer stands through the marker
  rounds (T5: five, T8: one) is not known. Routing the cleared nets in new
  global route guides in each round has not been tried.
- E2 and E3 ran on T7's layout, which is not release 1.3's. The metal-only
  trial on the release layout, with its ``[frozen]`` sign-off run, is still
  to be made.
- On T7 the own checks ran once each; ``check-targets-case`` and
  ``cell_breakdown`` were run again by hand after their fixes, and the
  others were not. The DRC draws of seeds 1 and 2 were not run on T7's,
  E2's or E3's GDS.
- The planned register bit (specification, section 16.6) is still an
  estimate on T5's placement, which T7 and T8 share.
