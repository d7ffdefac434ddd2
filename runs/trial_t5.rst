.. ============================================================================
.. trial_t5.rst    trials T5 and T6: spare cells in the base layers
.. ============================================================================

==================================================
Trials T5 and T6, spare cells in the base layers
==================================================

1. What they are
================

Release 1.2 (``runs/release_1_2.rst``) holds no spare cells, so any late
change to its function needs a new placement. The flow now places clusters
of spare cells after the placement repair (Boerne-UCF design specification,
section 16), and an own check counts them at every stage. Trial T5 is the
first layout built with them. Trial T6 took T5's routed database through
the ECO sessions again, with two changes tried against a failure of T5's
ECO. Neither is a release: release 1.3 needs a clean candidate and then the
one-call run from an empty build folder.

2. How they were made
=====================

T5 ran ``make signoff RUN=T5`` at flow commit 4fb376b, eight threads, in a
clean checkout whose build folder held a copy of release 1.2's run R4. The
content stamps of synthesis and of the stages up to the placement repair
matched, so those databases are R4's, and every stage from the spares on
was built afresh. Two earlier starts at commits 58ed2ab and dd42525 were
stopped at placement, and their causes are the review rows S4 and the
first paragraph of section 3.

T6 ran ``make signoff RUN=T6`` at flow commit d4196bf in a checkout of its
own, with T5's databases up to detailed routing. Only the ECO's inputs had
changed, so it started at the ECO.

3. Spare cells
==============

The first start placed the spares ahead of the placement repair. The repair
then added the port buffers at the die edges, out of the clusters' reach
(60.2 um at detailed placement). The spares stage now runs after the
repair, and places the clusters to a reach of 36 um, 4 um inside the 40 um
goal. The review of section 16 then moved the spare flops' clocks onto the
clock net of the nearest register of their clock, restricted each cluster
to rows within half a pitch of its point, placed the tie cells with their
cluster and added a ``TIEHIx1`` (``doc/design_review.rst``, rows S1 to
S7).

On T5 the spares stage gave the figures below (``make check-spares`` on
the detailed placement, which reads the spares, the detailed placement and
the ties of each cluster).

==============================  ==============================================
Figure                          T5, detailed placement
==============================  ==============================================
Clusters                        50, 38 on the lattice and 12 added for reach
Spare cells                     1,360, of them 100 ``clk`` and 10 ``pclk``
                                flops and 200 tie cells
Spare cell area                 147.3 um2, 1.98% of 7,455.6 um2
Farthest logic cell             34.8 um from a complete cluster, limit 40
Setup at SS, placed             +76.7 ps (R4: +76.8 ps)
==============================  ==============================================

``make check-spares`` up to the routed database (``SPARES_LAST=
detail_route``) found every spare with its master, place, orientation,
status and connections unchanged from the spares stage through the tree
stages, global route and detailed route. On the routed database the spares
are 1.79% of 8,241.9 um2 of cell area, and the farthest of its 55,386 logic
cells, tree and hold buffers included, is 34.8 um from a complete cluster.

Logic cells moved aside for the spares, and the placed setup is within
0.1 ps of R4's. The tree stage took the spare flops into the leaf groups of
their nearest registers (``cts.log``): 22 more leaf gates than R4 and 2
more leaf buffers of the free tree, and the branch means with the pads
below the gates spread from 274.2 to 319.3 ps at SS against R4's 289.4 to
338.7 ps on placement parasitics.

4. The ECO on T5
================

After detailed routing, the flow's extraction read +63.4 ps of setup at SS
(R4: +51.7 ps) and -3.8 ps of hold at FF (R4: -0.4 ps). The ECO's clock
slew session found six SRAM clock buffers of the fill queue at 64.4 to
65.1 ps and the tree net ``clknet_3_5_0_clk`` at 66.9 ps at SS, against
the session's 56 ps goal. It made the six buffers BUFx16f, as in R4, and
left the tree net, whose BUFx24 drives eight loads. The route of the
changes left five shorts between clock and signal nets::

  Short  clknet_leaf_51_clk / net7668                               M4  (259.26, 120.53)
  Short  _09085_ / clknet_leaf_46_clk                               M4  (287.27, 112.13)
  Short  _04204_ / clknet_leaf_46_clk                               M6  (291.20, 115.39)
  Short  clkbuf_u_fill_queue_g_slot_5__u_column_u_macro_net / net12018  M2  (287.27, 121.81)
  Short  _04204_ / clknet_leaf_46_clk                               M6  (295.24, 115.39)

Three rounds that cleared the seven nets named and routed again (about
25 minutes each) gave the same five markers, so the session kept the
routed database without its changes, and the slew misses stood. The
sign-off command judges clock slew at TT, but the Boerne-UCF targets hold
60 ps at SS and FF at every tree pin, so T5 cannot be released. Two changes
were tried:

- flow commit 91b54b9: each marker round also clears every net whose pins
  span a box within 2 um of a marker. It did not help (section 5) and was
  taken back in commit d5951e9.
- flow commit d4196bf: a BUFx24 net with several loads over the limit gives
  those loads to a BUFx16f halfway to their middle, as a lone load already
  was. It stays, but its result has not been routed.

Three of the markers lie at the two resized SRAM clock buffers of slots 3
and 5 (at 259.7, 120.7 and 287.3, 120.7 um) and on the tree nets that feed
them, and the other two lie over the slot 5 macro on the same tree net.
In R4 the same six buffers were resized and routed clean.

5. T6 and the metal-only stage
==============================

T6 reran the ECO from T5's routed database with both fixes. Its clock slew
session resized the six SRAM clock buffers as before and gave five of the
eight loads of ``clknet_3_5_0_clk`` a BUFx16f halfway to them. The first
route of the changes again ended on the five shorts of section 4. Two
marker rounds, each of which cleared the 812 nets whose pins span a box
within 2 um of a marker and routed them again (about 10 minutes each), gave
the same five markers at the same places. T6 was stopped in its third
round at 10:00. The shorts therefore do not come from the routes of the
nets near them. The next step is to read the pin access of the resized
buffers at those places, and to let the resize move them or choose another
size.

The metal-only stage (``make eco_metal``) needs a final database with
spares. T5 was stopped in the ECO's repair session, at 09:29, to give the
machine to T6, so run E1 took T5's database after the clock slew session
(the routed database itself, since that session kept it) through fill into
a base of its own (``/var/cache/boerne-ucf/e1base``, not a release layout).
Its patch, ``tests/cases/eco/trial_rebuffer.patch``, takes
``spare_c05_bufx4f_0`` and moves the nine loads of net ``_03999_``
(``u_fill_path.pack.line_tag[6]``) that lie 72 to 79 um from the flop
behind it. The patch session started at 09:35 at six threads, took the
spare and moved the nine loads. After pin access and the first routing
pass, one short stood on the patched net (M3, ``_03999_`` against
``net9263``, at 95.9, 91.7 um), and the stage's first marker round, which
clears those two nets and routes again, was still running at 10:35, when
E1 was stopped. E1's extraction, timing, stream and its sign-off run with
``[frozen]`` were not run.

``make check-power`` on E1's base gave 23.1360 mW of standard-cell power
at full load and 2.9602 mW idle, 12.79% of full load, against R4's
23.7351 mW and 13.14%. The base lacks the repairs of the ECO's later
sessions (ten cells in R4), and T5's tree has 342 pads
below its leaf gates against R4's 582, so the figure bounds what the
spares cost rather than measuring it: the spare flops, which stand behind
leaf gates, and the 22 added leaf gates stay within the idle limit of 15%
and below release 1.0's 24.0068 mW.

6. Open and not run
===================

- T5 and T6 ran no own checks of ``make signoff`` and no sign-off run.
  ``make check-spares`` ran by hand on T5 up to its routed database, and
  ``make check-power`` on E1's base only (section 5), both with the
  scripts of main at commit db7774c. The clock report, the scan shift, the
  cell breakdown and the count of the spares on a final database after a
  complete ECO have not been run.
- The release run of release 1.3 has not been made. It needs a candidate
  whose ECO ends with no routing violation and every clock pin within
  60 ps at SS and FF, and then views committed under the name of the
  release run.
- The metal-only stage has not run on release 1.3's layout, nor has a
  sign-off run of a patched layout with spares been made in full.
