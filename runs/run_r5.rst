.. ============================================================================
.. run_r5.rst    run R5, first layout of the held sweep command
.. ============================================================================

==========================================
R5, first layout of the held sweep command
==========================================

1. Run
======

R5 was to be the release run of the RTL with the held ``CTRL`` sweep
command (commit 69fc47e, Boerne-UCF interface specification, section 8). It
was made from a clean checkout with an empty build folder at eight threads:

.. code-block:: sh

   git clone /work/main ucf_r5                     # at 69fc47e
   ln -s /var/cache/boerne-ucf/r5 build            # empty folder
   make views RUN=R5 FLOW_COMMIT=69fc47e THREADS=8

The spare cell stage failed at 17:55, 16 minutes in (section 2). After its
fix (commit 2515932) the same checkout was brought to that commit and the
call made again with ``FLOW_COMMIT=2515932``, from the spare cell stage on.
The run reached the ECO's repair session and was stopped by hand at 20:33,
once the tree stage's figures had shown that the layout could not meet the
clock latency limit (section 3). R5 has no final layout, views, own checks
or sign-off.

==================================  ========  ========  =======
Stage                               Start     End       Minutes
==================================  ========  ========  =======
synthesis                           17:39:10  17:43:05  3.9
floorplan to placement repair       17:43:05  17:54:22  11.3
spare cells, failed                 17:54:22  17:55:37  1.3
spare cells, again                  18:22:36  18:25:00  2.4
detailed placement                  18:25:00  18:25:20  0.3
clock tree                          18:25:20  18:37:27  12.1
global route                        18:37:27  18:48:48  11.4
detailed route                      18:48:48  19:34:05  45.3
ECO: extraction                     19:34:05  19:36:02  2.0
ECO: clock session                  19:36:02  20:28:28  52.4
ECO: extraction, shift session      20:28:28  20:30:43  2.3
ECO: repair session, stopped        20:30:43  20:33:39  2.9
==================================  ========  ========  =======

The clock session resized one tree buffer (``clock_delay_53``, 59.8 ps of
slew at SS), and its route left 10 violations, so it kept the routed
database as it was. The shift session added 5 delay cells on scan inputs.

The figures, func mode at SS unless named:

==========================================  ==================  ================
Figure                                      R5                  T8 (trial_t8.rst)
==========================================  ==================  ================
Worst slack after detailed placement        +58.8 ps            -
Spare cells                                 1,304 in 48         1,360 in 50
                                            clusters, 1.90%     clusters, 1.79%
Farthest logic cell from a spare cluster    35.2 um             34.8 um
Latest branch at the tree stage             410.5 ps            324.3 ps
Pads at the branches, below the gates       2,037, 1,319        267, 367
Global route, setup / hold at FF            +9.9 / +10.1 ps     +46.5 / +10.0 ps
Global route overflow                       0                   0
Detailed route violations                   0                   0
ECO's first extraction, setup / hold at FF  -18.2 / +2.6 ps     +41.7 / -7.7 ps
==========================================  ==================  ================

2. Spare cells
==============

The stage stopped with::

   spares: 49 clusters, 3 logic cells out of reach
   Error: spares.tcl, 317 spares: 3 logic cells out of reach, first at (117.084, 42.561)

After the placement repair, 604 repair and wire buffers lay across the
data macros, which legalization moves out only at the next stage. Three of
them lay near (117.1, 42.6) um, more than 40 um from any row, so no cluster
could reach them. From commit 2515932 a logic cell that lies over a macro
or its halo is counted at the nearest point outside them along one axis,
where legalization will put it. The stage then placed 48 clusters, and the
spare check on the detailed placement (``flow/check_spares.tcl``) read::

   spares: 48 clusters, 1304 cells, 140.8 um2, 1.90% of 7422.2 um2 standard-cell area
   reach: 50467 logic cells, farthest 35.2 um from a complete cluster (place7532), limit 40 um
   SPARES PASS

3. Clock tree
=============

The mended RTL moved the placement: the L1 flops of the lookup, which run
on the free clock, sit beside their west pins (``u_lookup.l1_addr[5]`` at
x = 42.9 um, against 136.0 um in T8), and the synchronizers stay at the
east edge. The builder's tree of the free registers then spanned
x = 2.4 to 325 um::

   [INFO CTS-0023]  Original sink region: [(2365, 90320), (325177, 152139)].

It put both level-1 buffers of that tree at x = 87.2 um, so the east
branches ran west and back: ``clkbuf_free_10`` at (309.6, 106.2) um hung
on a level-3 buffer at x = 54.6 um behind three repeaters. The branch
balance padded every other branch up to it::

   latest branch before and after resizing: 410.5 and 410.5 ps
   shared padding: 76 buffers on 51 nets, in place of 1647 of 2037 at the branches
   padding below leaf gates: 1319 pads below 715 gates, 9 left above for enable setup

``make check-power`` on the tree stage's database, with placement
parasitics, read 26.0263 mW at full load and 14.48% idle, against
23.2779 mW and 13.04% on T8's placement rebuilt here (commit b85b8b8, four
threads, to the tree stage). The clock group alone drew 9.67 mW against
6.92 mW.

The tree stage was tried again on R5's and T8's detailed placements. The
latest register branch at SS on placement parasitics, before padding:

===============================================  ============  ============
Tree stage                                       R5 placement  T8 placement
===============================================  ============  ============
flow 2515932                                     410.5 ps      324.3 ps
register tree buffers moved to their loads       394.6 ps      -
free leaf buffers on the nearest gate tree       365.9 ps      317.8 ps
leaf net, builder's free register tree removed
as above, every gate tree buffer moved to its    386.9 ps      352.0 ps
loads
as above, only the last-level buffers moved      351.6 ps      -
(commit 617f3b8)
===============================================  ============  ============

Commit 617f3b8 keeps the last row: 673 branch pads on R5's placement, 375
of them shared, and an SRAM branch at 362.4 ps, so the 350 ps latency limit
is still at risk on this placement.

Run R6 took commit 617f3b8 from a copy of R5's databases up to detailed
placement (``make views RUN=R6 FLOW_COMMIT=617f3b8 THREADS=8`` in a clean
checkout, from 21:21). Its tree stage gave R5's placement the figures above
and 847 pads below 571 gates, and ``make check-power`` on its tree stage's
database, with placement parasitics, read 24.5897 mW at full load and
13.38% idle (clock group 8.33 mW). Its global route read +8.9 ps of setup
at SS and +10.1 ps of hold at FF, with no overflow and hold buffers at
3.39% of the cell area. The setup path is that of R5, from the tag macro
of way 2 to the replacement state, so the tree change did not move it.

4. Power on extracted parasitics
================================

From commit 3ed2e5c ``make check-power`` reads a routed database with its
own extraction. On R5's detailed route it read::

   parasitics: extracted (/var/cache/boerne-ucf/r5/ucf/detail_route.spef)
   standard cells, full load     27.6574 mW
   idle / full load                15.51 %  (limit at most 15.0 %)

against 26.0358 mW and 14.47% on placement parasitics of the same
database. Both figures carry the tree fault of section 3.

5. Not run
==========

- The ECO after its clock session, fill, GDS, views, the own checks and
  the sign-off command.
- The power check on a final layout with extracted parasitics, so neither
  the idle share nor the full-load figure of a layout of the current RTL
  is known.
- R6 after its global route, which ``runs/release_1_3.rst`` records.
