.. ============================================================================
.. release_1_3.rst    release 1.3: runs R6 to R8 and the metal-only change E5
.. ============================================================================

==========================================
Release 1.3: runs R6, R7, R8 and E5
==========================================

1. Runs
=======

Release 1.3 holds the ``CTRL`` sweep command that is written while the
previous request's handshake is open (RTL commit 69fc47e; Boerne-UCF
interface specification, sections 8 and 9) and reads the power check on
the extracted layout (flow commit 3ed2e5c). Three runs led to its layout.

======  ==================================================  ===============================
Run     How it was made                                     Stages
======  ==================================================  ===============================
R6      clean clone of 617f3b8 from a copy of R5's          tree stage to the ECO's
        databases up to detailed placement (R5: clean       settle session, which stopped
        clone of 69fc47e, flow 2515932,                     with an error (section 2.1)
        ``runs/run_r5.rst``), ``make views RUN=R6
        FLOW_COMMIT=617f3b8 THREADS=8``
R7      R6's repaired database; the settle session of       settle session, fill, GDS,
        flow 76c7acd by hand on it, then ``make views``     views, own checks, sign-off
        and ``make signoff SIGNOFF_ARGS=--record`` of       run S24
        76c7acd in a clean clone, under the name P
R8      clean clone of main, empty build folder, ``make     every stage, own checks,
        views RUN=R8 FLOW_COMMIT=05cb06b THREADS=12``       sign-off run S25
        (section 2.4), then ``make signoff``                (``--record``)
======  ==================================================  ===============================

R6 and R7 ran at eight threads, R8 at twelve, the flow's count from commit
f10c27c. R7's layout failed its sign-off on the die area and every pin
(section 2.2), so R8 is release 1.3's layout. Its sign-off run S25
failed on the slew of 29 pins at FF, which the metal-only change E5 mends
(section 5); E5's sign-off run S26 is ``SIGNOFF PASS`` with ``--release``.

R8's stages, from the modification times of its databases: synthesis to
detailed placement 03:12 to 03:31, clock tree to 03:45, global route to
03:54, detailed route to 04:35 (41 minutes), ECO to about 06:00, fill,
GDS and views to 06:02. Its views were written again under
``FLOW_COMMIT=06d4189`` at 07:27 and committed, and ``make signoff
SIGNOFF_ARGS=--record`` ran from 07:27 to 07:50. CI (``.ci/run``, clean
clone of 05cb06b, empty HOME) passed in 23.1 minutes at the lowest
priority beside R8's first stages.

2. Changes
==========

2.1 ECO settle session
----------------------

R6's ECO read +1.7 ps of setup at SS and -3.6 ps of hold at FF on its first
extraction. The clock session resized one driver (``clock_delay_8``, 57.1 ps
at SS, to a BUFx16f), the shift session added one delay cell, and the repair
session changed 86 cells and routed 152 nets with no marker left::

   eco repair: extracted setup 1.8 ps, hold -3.6 ps
   eco: 39 pins over their slew limit, worst slack -19.2% of its limit
   eco: 86 cells new, resized or moved; 152 nets routed again
   eco settle: extracted setup 21.9 ps, hold 4.2 ps

The settle session's setup repair then stopped on its first step::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place6850/Y' and net 'net6849' at grid (147345, 139365): found route to
   1 pins, expected 24

``net6849`` is a placement repair buffer's net of 24 AOI21 and AND3 loads.
In the repaired database it is routed and has 67 guide boxes on M1 and M2
over its pins; why the resizer builds a tree to one load from them was not
read in its code. Flow commit 76c7acd lets such an error leave the repair
session's database standing, as a routing miss already did, and prints the
error. R7's settle session did so::

   eco settle: the repair stopped with an error, so the repair session's database is kept: RSZ-0074

2.2 Outline
-----------

R7's sign-off run S24 failed two items that no earlier layout had::

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2/min: 55325 (at least 55400)

and ``make pins-r1`` found every signal pin moved against release 1.0's
abstract. The floorplan sized the core from the synthesized area at a
starting utilization of 0.52 and rounded it to whole rows. The netlist of
RTL 69fc47e is 22 um2 smaller after synthesis than release 1.2's, which
rounded the core down from 601 rows to 600 (332.64 by 166.32 um) from run
R5 on. Flow commit 1be6404 keeps release 1.0's 601 rows; R8's floorplan
log::

   rows: 600 from the synthesized area, 601 kept (release 1.0's outline)
   outline 333.180 x 166.590 um, core 53364.1 um2, utilization 0.5189

2.3 Pins
--------

On release 1.0's outline the pin placer still moved 1,056 of the 1,157
signal pins of the new netlist, since it places each pin beside the logic
that it reaches in a placement of that netlist. Flow commit 05cb06b places
every signal port on the layer and rectangle of release 1.0's abstract,
from ``flow/pins_release_1_0.csv``, which ``flow/pin_table.py`` writes from
views/ucf.lef of commit 4769115. On the macro placement of R8 the stage
gave all 1,157 pins equal to that abstract's, and it stopped, as it must,
on a table without ``scan_mode``'s row and on a line of four fields.

2.4 Threads
-----------

Flow commit f10c27c runs every stage at twelve threads, so that a release
run, which has the machine alone, spends less time in the detailed route
and the ECO's route of every net. R8 is the first layout at that count.
Its views were written with ``FLOW_COMMIT=05cb06b``; commit 06d4189 after
it changes only a comment of ``flow/pin_place.tcl``, so the views were
written again with ``make views RUN=R8 FLOW_COMMIT=06d4189`` before
sign-off.

3. Figures
==========

R8's ECO::

   eco clock: extracted setup 15.1 ps, hold 1.1 ps
   eco clock: clknet_3_6_0_clk                          56.1 ps, BUFx16f halfway to 1 of its 8 loads
   eco shift: 2 delay cells
   eco repair: extracted setup 16.0 ps, hold 3.7 ps
   eco: 36 cells new, resized or moved; 63 nets routed again
   eco settle: extracted setup 43.6 ps, hold 5.3 ps
   eco: 3 cells new, resized or moved; 9 nets routed again

R7 (sign-off run S24, own checks) and R8 (S25, own checks) beside release
1.2 (R4, S17):

==============================  ====================  ====================  =================
Figure                          R7, S24               R8, S25               R4, S17
==============================  ====================  ====================  =================
Sign-off verdict                FAIL: rebuilt,        FAIL: electrical;     PASS, release
                                goals; 27 passed      28 passed
Setup, func, SS                 +22.0 ps              +39.8 ps              +51.8 ps
Hold, func, FF                  +4.2 ps               +2.8 ps               +5.0 ps
Die                             55,325 um2            55,504 um2            55,504 um2
LEF PIN sections                differ                equal to R1's         equal to R1's
Clock latency, clk, SS          278.1 to 346.5 ps     266.7 to 318.8 ps     281.7 to 332.4 ps
Clock latency, clk, FF          179.3 to 231.3 ps     170.9 to 210.1 ps     178.3 to 218.5 ps
Clock skew, SS / FF             68.5 / 52.0 ps        52.0 / 39.2 ps        50.7 / 40.2 ps
Clock slew, SS / FF             59.4 / 52.3 ps        52.4 / 43.7 ps        54.1 / 47.0 ps
Hold buffers, on scan inputs    3.40%, 160            3.14% (2,545), 139    3.36%, 138
Spares                          1,304, 1.69%          1,331, 1.74%          none
Full-load power, TT             26.0892 mW, extr.     25.3334 mW, extr.     23.7351 mW, pl.
Idle power                      14.30%, extr.         13.64%, extr.         13.14%, pl.
placed_cells                    57,293                56,594                55,743
Wire length                     540,073 um            526,813 um            510,348 um
Static drop                     -                     2.20%                 2.20%
==============================  ====================  ====================  =================

"extr." is the final layout's extraction and "pl." placement parasitics.

S25's failing item::

   FAIL  electrical   11 of 13 items passed, 210 s
           fail slew/func/FF: 29 pins over; worst _50119_/B1 0.3369 ns (at most 0.32), _50125_/B1 0.3369 ns (at most 0.32)
           fail slew/shift/FF: 29 pins over; worst _50119_/B1 0.3369 ns (at most 0.32), _50125_/B1 0.3369 ns (at most 0.32)

Both pins are AO222 inputs at (21.9, 0.8) and (21.9, 0.5) um on
``net13353``, a placement repair net of 128 loads driven by the BUFx24
``wire13388``. The ECO's settle session read no pin over its limit
(worst slack 0.5% of its limit) on the flow's extraction. Every other
check of S25 passed, and every own check but the full-load power goal
(``make signoff: failed: check-power signoff``).

5. Metal-only change E5
=======================

E5 ran ``make eco_metal BASE=build/ucf PATCH=tests/cases/eco/r8_slew.patch
ECO_BUILD=<its own folder> THREADS=12`` on R8's final database (07:55 to
08:13), then ``signoff run signoff/ucf_eco.toml -D base=build/ucf -D
eco=build/e5 --release`` (sign-off run S26, 08:15 to 08:33). The patch keeps
the function: the 49 loads of ``net13353`` more than 25 um from its driver
(by the patch's Manhattan distance between pin centres) go behind the
spare BUFx4f of cluster c38, which stands among them at (91.8, 2.4) um. A
first draft with a 6.5 um bound and cluster c03 took 114 loads and was
stopped in its patch session.

==================================  ================================================
Figure                              E5
==================================  ================================================
Nets routed again                   3 (``eco_net13353_far``, ``net13353``,
                                    ``spare_c38_tie_0``), 0 violations
Flow timing after the change        setup +43.0 ps at SS, hold +5.3 ps at FF
S26 ``electrical``                  PASS, 13 of 13
S26 ``[frozen]``                    PASS, 3 of 3: base layers, pins and outline
S26 setup, func, SS                 +43.0 ps
S26 hold, FF, func and shift        +2.8 ps
S26 ``record``                      PASS, 18 of 18 against S25's figures
S26 verdict                         SIGNOFF PASS ucf: 30 passed; not applicable:
                                    antenna, rebuilt, levels, faults
``make check-power`` on E5          25.3334 mW full load (goal missed), 13.64%
                                    idle, extracted, the same as R8 to four places
``make check-targets`` on E5        passed: hold buffers 3.14%, 139 on scan
                                    inputs, SLVT 0%
``flow/clock_report.tcl`` on E5     PASS in func and shift
==================================  ================================================

The power check's figures equal R8's to four places; whether the activity
that it reads covers the new net was not read. The other own checks (scan
shift, spares, port budgets, pins, cell breakdown, gate and reset runs)
ran on R8 only; E5 changes no cell of the base layers and no port.

6. Layout
=========

.. image:: images/layout_r8.png

Drawn by ``make layout_image`` on R8's final database
(``images/layout_r8_small.png`` is the smaller copy).

7. Failed, not run or not met
=============================

- S25 failed ``electrical`` on R8 (section 3); E5 mends it in metal
  (section 5). The ECO's slew repair, which works on the flow's
  extraction, was not changed.
- Full-load power is 25.3334 mW against the goal of below 24.0068 mW,
  which release 1.0 read on placement parasitics; release 1.0's layout has
  not been measured on its extraction.
- Hold at FF is +2.8 ps by the sign-off extraction, against +5.3 ps by
  the flow's.
- Not run: DRC draws of seeds 1 and 2; E5's views (LEF, Liberty, spare
  table); a rebuild of R8 and E5 from their commit.

