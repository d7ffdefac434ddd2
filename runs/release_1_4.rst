.. ============================================================================
.. release_1_4.rst    release 1.4 of the ucf block: run R9
.. ============================================================================

=============
Release 1.4
=============

1. Run
======

Release 1.4 is run R9: the RTL of commit 69fc47e (release 1.3's) and flow
commit 61098ed, built with ``make`` from an empty build folder at twelve
threads on 2026-12-29. Its stages up to detailed routing ran at commit
57771cd, whose files for those stages equal 61098ed's; the ECO, the ECO
slew stage, fill, GDS and views ran on the files of 61098ed before it was
committed, and the views were written under ``RUN=R9 FLOW_COMMIT=61098ed``
and committed (commit 32eb5cc). Then ``make signoff RUN=R9
FLOW_COMMIT=61098ed SIGNOFF_ARGS=--record`` ran sign-off run S27 beside the
own checks and wrote ``runs/signoff.csv``.

Stage times, from the modification times of the databases: synthesis to
detailed placement 20:04 to 20:22, clock tree to 20:33, detailed route to
21:16, ECO 21:17 to 22:36, ECO slew stage to 22:53, fill, GDS and views to
22:58, ``make signoff`` 22:58 to 23:19.

2. Change
=========

On run R8, release 1.3's base layout, ``make signoff`` failed
``electrical``: at FF, 29 loads of ``net13353`` read up to 336.9 ps of slew
against 320 ps (sign-off run S25). Release 1.3 mended them with the
metal-only change E5, but the flow's own result stayed short of the limit.

The net is not in the detailed route database nor in the repair session's;
the ECO's settle session made it. Its slew repair, which sees its new nets
without parasitics (``no estimated parasitics. Using wire load models``),
inserted two buffers, among them the BUFx24 ``wire13388`` ahead of 128
loads, and the session saved its result without extracting it. The settle
session had read every pin at least 0.5% under its limit on the extraction
before its changes.

Flow commit 61098ed adds the ECO slew stage (``flow/eco_slew.tcl``,
Boerne-UCF design specification, section 11): it extracts the settle result
in a session of its own, lists every data pin within 10% of its slew limit
at SS or FF by the timer's report, and puts the far loads of each such net
behind a new buffer. On R9 it read::

   eco_slew_initial slew: 29 pins over their limit at SS or FF, worst _50119_/B1 336.9 ps against 320.0 ps
   eco slew: 3 data nets with a load within 10% of its limit
   eco slew: net13353: 69 of 128 loads, from 19.1 um of the driver on, behind a BUFx8_ASAP7_75t_L at (86.8, 12.0) um
   eco slew: net7917: 31 of 60 loads, from 31.1 um of the driver on, behind a BUFx4f_ASAP7_75t_L at (139.3, 143.5) um
   eco slew: u_replace_gate.enable: 4 of 5 loads, from 18.4 um of the driver on, behind a BUFx4f_ASAP7_75t_L at (165.5, 151.3) um
   eco: 3 cells new, resized or moved; 6 nets routed again
   eco slew violations: 0

The flow's extraction of the settle result read the same 29 pins and the
same 336.9 ps as the sign-off command's on R8. The final extraction
(``flow/finish.tcl``) read::

   final slow setup wns     56.6 ps  tns        0.0 ps
   final fast hold  wns      5.3 ps  tns        0.0 ps
   final slew: no pin over its limit at SS or FF

R9's figures up to the ECO equal R8's: global route +10.2 ps of setup and
+10.0 ps of hold at FF, the ECO's first extraction +15.1 and +1.1 ps, the
settle session +43.6 and +5.3 ps with 3 cells changed and 9 nets routed.

3. Figures
==========

Every figure below is run R9's (flow commit 61098ed): those marked S27 come
from sign-off run S27, the others from the own checks that its ``make
signoff`` ran (``make clock_report``, ``check-power``, ``check-targets``,
``check-spares``, ``pins-r1``, ``port_budgets``).

==================================  ================================================
Figure                              R9
==================================  ================================================
S27 verdict                         SIGNOFF PASS ucf: 29 passed; not applicable:
                                    frozen, antenna, levels, faults, record
                                    (written with ``--record``)
S27 ``electrical``                  PASS, 13 of 13
S27 ``rebuilt``                     PASS, 4 of 4
Setup, func, SS                     +56.6 ps (S27)
Hold, FF, func and shift            +3.4 ps (S27); at SS +11.7 ps (func), +8.8 ps
                                    (shift)
Clock, SS                           266.7 to 318.4 ps, skew 51.7 ps, slew 52.4 ps
Clock, FF                           170.9 to 209.9 ps, skew 39.0 ps, slew 43.7 ps
Standard-cell power, TT             25.3332 mW full load (goal below 24.0068 mW:
                                    missed), idle 13.64%, extracted
Hold buffers                        3.14% (2,545), 139 on scan inputs
Spare cells                         1,331, 1.74%, farthest logic cell 34.9 um, the
                                    same at every stage
Placed cells                        56,597
Static IR drop                      2.20% (S27)
Die                                 55,504 um2, 2.000 (S27 goals)
LEF PIN sections                    equal to release 1.0's (``PINS EQUAL``)
Port arcs                           every arc fits its budget at SS and FF
DRC                                 clean on the default draw of 116 of 578
                                    windows (S27)
==================================  ================================================

``make signoff`` ended with ``make signoff: failed: check-power``: the
full-load power goal, listed in ``signoff/pending``. Every other own check
passed.

The release sign-off, ``signoff run signoff/ucf.toml --release`` on the
same build folder after S27 had written ``runs/signoff.csv`` (sign-off run
S28, 23:35 to 23:53), gave ``SIGNOFF PASS ucf: 30 passed; not applicable:
frozen, antenna, levels, faults``, with ``record`` 18 of 18 and ``rebuilt``
4 of 4.

CI (``.ci/run`` on a clean clone of fb30e78, empty HOME) passed in 21.0
minutes, its first part beside S28; ``make slew-check-case`` ran in it.

4. Layout
=========

.. image:: images/layout_r9.png

Drawn by ``make layout_image`` on R9's final database
(``images/layout_r9_small.png`` is the smaller copy).

5. Failed, not run or not met
=============================

- Full-load power is 25.3332 mW against the goal of below 24.0068 mW,
  which release 1.0 read on placement parasitics; release 1.0's layout has
  not been measured on its extraction.
- Hold at FF is +3.4 ps by the sign-off extraction, against +5.3 ps by
  the flow's.
- The stage's new buffers are placed and sized by a rule (section 2), and
  their slew is read only by the final extraction; a net whose every load
  is as far as its listed ones is left as it is. On R9 no net was.
- Not run: DRC draws of seeds 1 and 2; a second rebuild of R9 from its
  commit.
