.. ============================================================================
.. trial_t8.rst    trial T8 to its final layout, and the rebuild check T9
.. ============================================================================

==========================================
Trial T8 to its final layout, and run T9
==========================================

1. What they are
================

Trial T8 (``runs/trial_t7.rst``, section 6) is the candidate layout of
release 1.3: T7's placement with spares, the tree stage of flow commit
4b06d4f, and the ECO with the extracted slew repair of 91fde20. It was
stopped on 2026-12-27 in its ECO clock session, and this record takes it
from there to its final layout. On the way two faults of the ECO's
routing showed (section 3); the flow handles the first since commit
1bed8a4 and the second since commits 2d5c9ae and ede3350 (section 4).
T8 reached its final layout and sign-off on 2026-12-28 (section 5). Run T9 is a
rebuild of the flow from a clean checkout with an empty build folder, run
beside T8 to see whether ``make`` gives T8's databases byte for byte, as
the release run must.

None of them is a release. Release 1.3 is the one-call run from an empty
build folder, ``make signoff RUN=R5 ...``, which has not been made.

2. How they were made
=====================

======  ==================================================  ===============================
Run     Checkout                                            Stages run here
======  ==================================================  ===============================
T8      worktree at 449a144 with newer files copied in      ECO (from its first session),
        (``runs/trial_t7.rst``, section 2); from 16:54      fill, GDS, views, own checks,
        ``flow/eco.tcl`` of 1bed8a4, from 19:18 that of     sign-off
        d5625e4, on 2026-12-28 that of ede3350 and the
        Makefile of 8016cfb
T9      clean clone of main at 6022491, empty build         floorplan to the ECO clock
        folder, ``make signoff RUN=T9 FLOW_COMMIT=6022491   session (about 17:00 to 19:18),
        SIGNOFF_ARGS=--record THREADS=8``                   then stopped by hand
======  ==================================================  ===============================

Both ran at eight threads, beside each other and, from 19:18 to 19:48, a
CI run of d5625e4.

T8's ECO was begun again at 16:54 with the clock session of 1bed8a4. When
its repair session had shown the fault of section 3.2, it was stopped at
19:17, the stamp of its ECO stage was written for the ``flow/eco.tcl`` of
d5625e4, and the repair, extraction and settle sessions were run by hand
with that file in the order that ``make`` runs them; ``make signoff
RUN=T8 FLOW_COMMIT=d5625e4 SIGNOFF_ARGS=--record`` then went on from the
fill. The extract, clock and shift sessions that came before are those of
1bed8a4, whose code for them d5625e4 keeps, apart from the marker rounds
that the clock session did not reach. That run was stopped in its repair
session; on 2026-12-28 the repair session's database came from a probe
(section 4), and the extraction, settle and the rest from ede3350
(section 5). The clock session's code of ede3350 gives what 1bed8a4 gave
on T8: its one marker round and the undo are unchanged, and the new pin
access is not used there.

3. Two faults of the ECO's routing
==================================

3.1 Clock session
-----------------

The clock session read ``clknet_leaf_26_clk`` at 56.5 ps at SS, within
its 4 ps margin of the 60 ps limit, and made its driver a BUFx16f. The
route of that change left one short on M4 at (135.64, 89.95) um between
``clkbuf_repeat_19_net``, the tree net that feeds the resized buffer, and
``net7351``, 27 um from the buffer, and the first marker round left it
standing, as T5's five shorts had stood through three rounds. Commit
1bed8a4 runs one marker round only in the clock session, and then undoes
each fix that a short lies within 15 um of or names one of the nets of;
with every fix undone, the routed database is kept without routing again.
On T8 the session undid the resize and kept the routed database
(16:58 to 17:59): the net stays at 56.5 ps, under the limit.

3.2 Repair session
------------------

The repair session read +41.7 ps of setup at SS and -7.7 ps of hold at FF
(``u_lookup.l1_addr[13]``). It resized two cells, cloned one and inserted
six hold buffers, which with the legalisation moved 15 cells and sent
31 nets back to the router. The route left 101 markers in four places:
the 25 loads of ``net7608`` (``place7609``, a BUFx5 of the placement
repair) and two more nets of the reset distribution around (138 to 171,
138 to 164) um, the hold buffer's net on ``lk_addr[13]`` at the left edge,
the packer's crossbar around (250 to 261, 127 to 139) um, and two new
nets around (55 to 80, 116 to 124) um. Two marker rounds that cleared the
69 nets named left the same 101, and with the 1bed8a4 code the session
would have kept the clock session's database after a third, dropping the
repair: setup at +41.7 ps, and hold at -7.7 ps into the settle session,
which repeats the same repair.

One guess was that the markers stood against the wires of untouched nets,
which the router leaves in place. Commit d5625e4 therefore ended the
marker rounds once a round left as many markers as it found, and then sent
every routed net but the spares' dont_touch tie nets back to the detailed
router on its guides, the step that the kit notes in ``signoff help
closing`` give for an ECO route that stops. On T8 (repair session begun
again at 19:18 with that file):

================================  ============================================
Step                              Result
================================  ============================================
Repair                            as before: 2 resized, 1 cloned, 6 hold
                                  buffers; 15 cells new, resized or moved;
                                  31 nets routed again
First route                       101 markers (session begun at 19:18,
                                  round 1 under way by 19:58), after one
                                  DRT-1231 retry
Marker round 1                    69 nets cleared, 101 markers; the rounds end
Route of all 58,055 routed nets   23,197 markers after its first pass, 101 at
on their guides                   its end (about 20:14 to 21:05)
Marker round 1 after it           stopped by hand at 21:08, unfinished
================================  ============================================

The same 101 markers stood after every net had been routed again, so they
do not come from the wires of untouched nets; the first detailed route had
finished clean on the same guides of every untouched net. What remains is
the guides of the touched nets, which the incremental global route made,
or the pin access of the moved and resized cells. Commit 26a7491 takes the
route of every net out again, and keeps the early end of the rounds.

A probe session (a copy of ``flow/eco.tcl`` of 26a7491, not committed) ran
the same repair on T8's database from 21:12, recomputed pin access with
``pin_access`` before ending the incremental global route, and routed. The
router then took every net again:

=====================  ===============  ===================  ==============
Markers after pass     First detailed   d5625e4, every net   Probe, fresh
                       route            on its guides        pin access
=====================  ===============  ===================  ==============
0                      22,816           23,197               23,254
1                      3,869            2,910                3,514
2                      3,087            2,108                2,949
3                      109              211                  115
4                      1                102                  not reached
end                    0                101                  not reached
=====================  ===============  ===================  ==============

The probe was ended by its own one-hour time limit at the start of its
fourth pass, so whether fresh access points let the route finish clean is
not known.

4. The cause, and the fix of 2d5c9ae
====================================

On 2026-12-27 from 23:00, probe sessions (copies of ``flow/eco.tcl`` of
26a7491, not committed) ran T8's repair session again from its database
``eco_shift.odb``. Each made the same nine changes, and each session that
routed routed the same 31 nets. What they changed and what they gave:

=========================================  =====================================
Probe                                      Result
=========================================  =====================================
Global routing layer adjustment 0.25       the incremental global route gives
(as the global route stage) set before     the touched nets the same guides, box
the incremental route                      for box, as without it
A full ``global_route`` in the ECO         it routed 10 nets (the unrouted new
session                                    ones) at 0.02% usage (880 of
                                           4,953,978); nets with wires are left
                                           out of the route and of its usage
The database's guides written and read     the touched nets get the same guides
back (``write_guides``, ``read_guides``)   as without it (``net7608``,
before the incremental route               ``net13742``, ``lk_addr[13]``)
Each touched net's guides widened to       311 markers after pass 3, and 311 at
their box plus two gcells on M2 to M7      pass 60; stopped by hand
Pin access computed (``pin_access``)       the router routes every net again;
before the incremental route ends          markers after passes 0 to 7:
                                           23,254, 3,514, 2,949, 115, 2, 1, 1,
                                           0; route 23:16 to 00:16 (60 min),
                                           with pin access 66 min, 8 threads
=========================================  =====================================

The markers of the route of the touched nets alone were not all at the
changes: ``net13742`` (the new hold buffer's output, 40 um long) had an M4
wire along y = 116.7 um that shorted four routed nets between x = 55 and
80 um, on an M4 guide along y = 116.3 um. With pin access computed first,
the same net's guides run on M3 and then M2 along y = 123.7 um, and
``net7608`` keeps 54 of its 98 guide boxes. Why the router routes every
net once ``pin_access`` has run in the session was not read in the router's
code.

One more probe computed pin access and the incremental global route in one
session, saved the database, and routed it in a new session: the router
again routed every net (23,254 markers after pass 0), so the access points
saved in the database, not the session, decide it. It was stopped in its
second pass.

Flow commit 2d5c9ae makes the repair session compute pin access before its
incremental global route ends (its settle session too, until ede3350). T8's
repair database ``eco_repair.odb`` is the probe's (its code is that of
2d5c9ae apart from log lines). Its extraction read:

===============================  ===============  ==============================
Figure                           Repair's own     Extraction after the route
                                 estimate
===============================  ===============  ==============================
Setup at SS                      +58.6 ps         +46.8 ps (``u_lookup.l1_valid``
                                                  to ``u_replace.tree_root[5]``)
Hold at FF                       +5.2 ps          +4.8 ps (``u_fill_queue.b_data
                                                  [250]``)
===============================  ===============  ==============================

Routing every net again moves paths that the repair did not touch: the
new worst setup endpoint was not among the ten worst of the first
extraction, which reached +56.6 ps. Commit ede3350 therefore has the
settle session route its touched nets alone, so that what it reads of the
untouched paths stands.

5. T8 to its final layout
=========================

The settle session of ede3350 ran by hand from 00:31 to 01:00 on
2026-12-28 (after one begun with 2d5c9ae's settle code was stopped at
00:30), with the stamp of the ECO stage written for that file; ``make
signoff RUN=T8 FLOW_COMMIT=ede3350 SIGNOFF_ARGS=--record THREADS=8`` then
went on from the fill (01:07 to 01:45), with the sign-off command beside
the own checks (Makefile of 8016cfb).

=================================  ==========================================
Session or step                    Result
=================================  ==========================================
Settle                             read +46.8 ps setup at SS, +4.8 ps hold at
                                   FF; resized one cell (setup to +56.9 ps),
                                   one hold buffer at
                                   ``u_data_array.g_way[3].g_chunk[1]`` wd_in
                                   (hold to +5.4 ps); 2 cells and 6 nets
                                   routed again; markers 22 after pass 0,
                                   none after pass 1
Fill, GDS, views                   01:07 to 01:11
Own checks                         every one passed (01:11 to 01:45)
Sign-off run S22 (``--record``)    28 passed, FAIL on ``rebuilt`` alone:
                                   the committed views were release 1.2's
=================================  ==========================================

Figures of T8's final layout, against release 1.2 (run R4):

=========================================  =====================  =====================
Figure                                     T8 (S22, own checks)   R4 (S17, own checks)
=========================================  =====================  =====================
Setup at SS, func                          +56.9 ps               +51.8 ps
Hold at FF, func and shift                 +5.4 ps, +5.4 ps       +5.0 ps
Hold at SS, func and shift                 +19.6 ps, +13.6 ps     +21.5 ps
Clock latency, clk, SS                     255.8 to 316.2 ps      281.7 to 332.4 ps
Clock latency, clk, FF                     163.2 to 202.0 ps      178.3 to 218.5 ps
Clock skew, clk, SS and FF                 60.4 ps, 38.8 ps       50.7 ps, 40.2 ps
Clock slew, tree pins, SS and FF           56.1 ps, 44.9 ps       54.1 ps, 47.0 ps
Hold buffers, share of cell area           3.18% (2,574)          3.36% (2,676)
Hold buffers serving scan inputs           104                    138
Standard-cell power, TT, full load         23.3025 mW             23.7351 mW
Idle power, share of full load             13.03%                 13.14%
Spare cells                                1,360, 1.79% of        none
                                           8,247.5 um2, every
                                           stage; farthest logic
                                           cell 34.8 um
Placed cells, detailed placement / final   52,100 / 56,750        50,740 / 55,743
LEF PIN sections against release 1.0       equal                  equal
Port arcs against their budgets            every arc fits         every arc fits
=========================================  =====================  =====================

The clock figures are the same in func and shift. Worst paths of S22:

=====================  ========  =============================================
Mode, corner, check    Slack     Path
=====================  ========  =============================================
func, SS, setup        +56.9 ps  ``u_tag_array.g_way[3].u_tag.u_macro`` to
                                 ``u_replace.tree_root[191]``
func, FF, hold         +5.4 ps   ``u_fill_queue.b_data[168]`` to
                                 ``u_data_array.g_way[3].g_chunk[1]`` macro
func, SS, hold         +19.6 ps  ``lk_addr[24]`` to ``u_lookup.l1_addr[24]``
shift, FF, hold        +5.4 ps   as func
shift, SS, hold        +13.6 ps  ``scan_in[13]`` to ``u_counters.count[199]``
=====================  ========  =============================================

T8 meets every figure of the release goals that S22 and the own checks
measure: setup at SS above +50 ps, hold at FF at the ECO's 5 ps in both
modes, power below release 1.0's 24.0068 mW, and the slew of every data pin
within its limit (``electrical`` 13 of 13). Its picture is
``runs/images/layout_t8.png``, spares in green.

The views of T8's final layout were written again with ``RUN=R5
FLOW_COMMIT=ede3350`` on a copy of its final database (``make -o ...
views``), and they differ from T8's own only in that label. T8's flow
differs from that of main at ede3350 only in the dates of its GDS
(``flow/gds_dates.py`` is not in its checkout), the layout picture's code
and an unused procedure of ``flow/back_end.tcl``, so ``make signoff RUN=R5
FLOW_COMMIT=ede3350`` from a clean checkout is expected to rebuild it; that
is not yet shown past detailed routing (section 7). A copy of T8's GDS with
its dates zeroed by ``flow/gds_dates.py`` (100 date records) has the md5 sum
54395ab1d67710bc08ccd21c08af7d4e, which a GDS of that run should match.

The DRC deck's draws of seeds 1 and 2 ran on T8's GDS, each with its own
``--out`` (``signoff run signoff/ucf.toml --only drc --seed N -j 2``, 01:52
to 03:01, beside E4 and T9): both PASS, 3 of 3 items, on 116 of the die's
578 windows each, with 64,648 and 65,391 markers in the 17 rules that stock
blocks break too, which the command does not judge. With S22's default
draw, at most 348 windows were checked.

6. Metal-only trial E4 on T8's layout
=====================================

E4 ran ``make eco_metal BASE=<T8's build> PATCH=tests/cases/eco/trial_rebuffer.patch
ECO_BUILD=<its own folder> THREADS=4`` from main at commit 8016cfb
(``flow/eco_metal.tcl`` as in E2 and E3), and then ``signoff run
signoff/ucf_eco.toml -D base=<T8's build> -D eco=<E4's folder> --out <a
folder of its own>`` (sign-off run S23), both beside T8's DRC draws, T9
and a CI run. The patch changes no function: the spare buffer of cluster
c05 takes the far loads of one net of the packer.

==================================  ================================================
Figure                              E4
==================================  ================================================
Spares taken                        ``spare_c05_bufx4f_0``
Loads moved                         the nine loads of ``_03999_``
                                    (``u_fill_path.pack.line_tag[6]``) 75 to 77 um
                                    from its driver, onto the new net
                                    ``eco_line_tag_6_far``
Nets routed again                   3: ``_03999_``, ``eco_line_tag_6_far``,
                                    ``spare_c05_tie_0``; markers 7 after pass 0,
                                    none after pass 1; no marker round
Patch session                       43.9 minutes (01:12:50 to 01:56:44) at four
                                    threads
Stage to GDS                        57 minutes
Setup at SS, before / after, func   +56.9 / +56.9 ps
Hold at FF, before / after, func    +5.4 / +5.4 ps
Hold at FF, before / after, shift   +5.4 / +5.4 ps
S23 ``[frozen]``                    PASS: base layers, pins and outline 0 changes;
                                    0 cells added, removed, resized or moved; 3
                                    nets routed again
S23 ``record``                      PASS, 18 of 18 against T8's figures
                                    (``runs/signoff.csv``)
S23 verdict                         SIGNOFF PASS ucf: 30 passed; not applicable:
                                    antenna, rebuilt, levels, faults
==================================  ================================================

E4 is the metal-only stage's trial on release 1.3's candidate layout; on
the release layout it has not run, since that layout has not been built.

7. Run T9: the flow from an empty build folder
==============================================

T9 ran ``make signoff RUN=T9 FLOW_COMMIT=6022491 SIGNOFF_ARGS=--record
THREADS=8`` in a clean clone of 6022491 with an empty build folder. The
databases below have the same md5 sum as T8's, which came from T5's
databases up to detailed placement (flow 4fb376b, release 1.2's run R4
before that) and from T8's own tree, global and detailed route (flow
449a144 with the tree stage of 4b06d4f):

=======================================  =========================
Databases                                T9 against T8
=======================================  =========================
floorplan, macro_place, pin_place,       same md5
tapcell, power_grid, scan_insert,
global_place, scan_stitch, repair,
spares, detail_place
cts_registers, cts_tree, cts             same md5
global_route                             same md5
detail_route                             same md5
detail_route.spef                        differs (its date line)
=======================================  =========================

T9 ended its global route at 17:45 and its detailed route at 18:40, and
was stopped by hand at 19:18 in its ECO clock session, whose code T8 had
already run, to give its threads to T8. So ``make`` from committed files
rebuilds the candidate's databases byte for byte up to detailed routing.

On 2026-12-28 its checkout was brought to main at d7f6998 and ``make
signoff RUN=T9 FLOW_COMMIT=ede3350 SIGNOFF_ARGS=--record THREADS=8`` went
on from its ECO (from 01:54, beside E4, T8's DRC draws and a CI run). Its
clock session (01:57 to about 03:20) undid its resize and kept the routed
database as T8's did, and its ``eco_clock.odb``, ``eco_shift.odb`` and
``eco_shift.cells`` have the same md5 sums as T8's. Its repair
session, with the committed code of ede3350, routed every net again with
the same markers after passes 0 to 7 as T8's probe (23,254, 3,514, 2,949,
115, 2, 1, 1, 0) and saved at 04:24 an ``eco_repair.odb`` with the same md5
sum as T8's. T9 was then stopped by hand at 04:29 in its settle session,
at the end of the working session; its settle, GDS and sign-off were not
run to their end.

8. Open and not run
===================

- Release 1.3 has not been built. ``make signoff RUN=R5
  FLOW_COMMIT=ede3350 SIGNOFF_ARGS=--release`` from a clean checkout is
  expected to rebuild T8 (run T9 gives its databases byte for byte up to
  the ECO's repair session); the settle session, fill, GDS and views of
  such a rebuild have not been seen. Its time is estimated at about 5.3 hours at
  eight threads: 100 minutes to detailed routing (T9), 170 for the ECO
  (T8: clock session 61, repair 69, settle 29) and about 45 to the end of
  sign-off.
- The repair session routes every net again (66 minutes on T8, against 20
  to 40 for its touched nets); why ``pin_access`` makes the router do so
  was not read in its code.
- T8's GDS keeps its stream dates; a GDS of the flow with zeroed dates has
  not been made, so the byte-for-byte GDS rebuild is untested.
- T9 gives T8's databases byte for byte up to the ECO's repair session
  (section 7); its settle session, GDS and sign-off were not seen.
