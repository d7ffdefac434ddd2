.. ============================================================================
.. release.rst    release 1.0 and its sign-off run R1
.. ============================================================================

==================
Release 1.0, R1
==================

1. Run
======

Release 1.0 is commit 4769115. Run R1 was made from a clean checkout of that
commit with an empty build folder, eight threads in every stage, and no
commit moved in during the run:

.. code-block:: sh

   git clone /work/main ucf_r1                     # at 4769115
   ln -s /var/cache/boerne-ucf/r1 build            # empty folder
   make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS="--record --release"
   make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS="--release -j 8"

The first ``make signoff`` built every stage from synthesis to the views
and ran every own check, all of which passed. The sign-off command then
refused its arguments before it ran a check (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
since a release run compares its figures with the committed record and may
not write it. The second ``make signoff``, in the same checkout and build
folder with ``--release`` alone, found every stage up to date by the content
of its inputs, so it rebuilt nothing but the copies of the views, ran every
own check again and then the whole sign-off run S8. The figures of R1 were
written to ``runs/signoff.csv`` by a run of their own,
``signoff run signoff/ucf.toml --record`` on the same build folder from a
second clean checkout of 4769115, in parallel with S8 (sign-off run S9).

``FLOW_COMMIT`` names the last commit that changed the flow, and it is
written into the views. Commit 4769115 adds only the LEF and Liberty views
and a mutant record to it. Those views are the ones of the ECO trial of
section 2.1, made with the same flow and run label. R1 built them again byte
for byte, and its databases up to detailed routing are byte for byte those
of P10 (the same MD5 sums of ``detail_place.odb``, ``cts.odb``,
``global_route.odb`` and ``detail_route.odb``), as is its ECO database that
of the trial.

The stages of the first ``make signoff`` took the times below, read from
the modification times of their logs and databases. The whole of it took
167 minutes.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
synthesis                                   02:24:34  02:27:47  3.2
floorplan to detailed placement             02:27:47  02:40:07  12.3
clock tree                                  02:40:07  02:54:02  13.9
global route                                02:54:02  03:05:50  11.8
detailed route                              03:05:50  03:57:29  51.7
ECO: extraction                             03:57:29  03:59:59  2.5
ECO: clock slew repair and its route        03:59:59  04:21:25  21.4
ECO: extraction after the clock repair      04:21:25  04:23:19  1.9
ECO: shift session                          04:23:19  04:24:44  1.4
ECO: setup and hold repair and its route    04:24:44  04:47:44  23.0
fill and GDS                                04:47:44  04:50:24  2.7
views                                       04:50:24  04:53:04  2.7
own checks                                  04:53:04  05:11:37  18.6
==========================================  ========  ========  =======

2. Findings of the review of P10
================================

2.1 Hold margin at FF
---------------------

Before (P10, sign-off run S7)::

   hold/func/FF pass 0.000764 ns (at least 0), lk_addr[2] to u_lookup.l1_addr[2]$_DFF_P_/D

Cause. The ECO's setup and hold session acted only on a miss. After the
clock slew repair the flow's extraction read ``eco_clock fast hold wns
1.4 ps``, so the session kept the routed database, and the sign-off
extraction reads 0.6 ps less on that path. The flow's stated hold margin of
5 ps was applied only where a repair ran anyway.

Fix (flow commit 735a3d1, ``flow/eco.tcl``). The repair session runs
whenever extracted hold is under 5 ps at SS or FF, and repairs to that
margin. The shift session now buffers every scan input under 5 ps, chain
links as well as the chain heads, and routes the new nets globally itself.
The specification's 10 ps hold uncertainty is unchanged.

Trial. Before the release, the shift and repair sessions ran alone on P10's
routed database in a build folder of their own, followed by fill, GDS and
views, and then ``signoff run --only parasitics,slack,routing`` (with
``clocks,electrical,rebuilt`` as well on the first). Three trials were made:
the first found the fault below, the second tried a fix that did not mend
it, and the third, with flow commit 735a3d1, passed:

- The shift session found one chain link under the margin,
  ``u_fill_queue.meta[3767]$_DFFE_PP_/SI 3.7 ps``, which the old session,
  searching only from the ``scan_in`` ports, had not looked at. Its delay
  cell was placed, but the repair session's incremental global route never
  saw the new net, and sign-off found it open (``routing: 1 of 62379 signal
  nets open: eco_scan_hold_0_net17851``). Connecting the cell's pins again
  inside the repair session's incremental route did not give the net
  guides either. The shift session now runs its own incremental global
  route, and its database carries the net's guides to the repair session.
- The repair session inserted 7 hold buffers (``RSZ-0046 Found 7 endpoints
  with hold violations``), changed 8 cells and routed 16 nets again, with
  0 violations after the first optimization iteration.
- Sign-off on the third trial: parasitics, slack and routing pass, with
  hold at FF +5.3 ps in func and shift and setup at SS +53.7 ps. On the
  first trial, clocks and electrical passed as well, and rebuilt failed
  against P10's views, as it must after a change to the hold buffers of
  ``lk_addr[2]``.

After (R1, sign-off run S8): the ECO's shift session found the same chain
link at 3.7 ps and buffered it, the repair session inserted the same 7 hold
buffers and routed them with 0 violations, and the ECO database equals the
trial's byte for byte. S8's slack check passes every item::

   hold/func/FF pass 0.0053 ns (at least 0), u_fill_queue.b_data[69]$_DFFE_PP_/QN to u_data_array.g_way[3].g_chunk[0].u_data.u_macro/wd_in[69]
   hold/shift/FF pass 0.0053 ns (at least 0), u_fill_queue.b_data[69]$_DFFE_PP_/QN to u_data_array.g_way[3].g_chunk[0].u_data.u_macro/wd_in[69]
   setup/func/SS pass 0.053681 ns (at least 0), u_tag_array.g_way[3].u_tag.u_macro/rd_out[34] to u_replace.tree_root[31]$_SDFFE_PP0P_/D

The flow's extraction read ``eco_clock fast hold wns 1.4 ps`` before the
repair, where sign-off read 0.8 ps in P10. The routed result of the repair
is not extracted again by the flow, and sign-off reads 5.3 ps on it.

2.2 Resets from a random start
------------------------------

Before: the reset runs ``reset_clk``, ``reset_apb`` and ``reset_min``
started from the simulator's start state, and the gate check applied only
the fill gates' idle rule. Sign-off mutant 8 of seed 2, ``reset_late``
inverted in the lookup gate's enable, survived.

Fix. ``make reset-random`` builds the bench with Verilator's random
initialization and runs the three reset runs from three random starts
each. Every flop starts at a random value, and a probe writes every word of
the 22 macros with its own draw before the first clock edge, because the
simulator's random start gives every word of one memory the same value. The
bench checks every output in every cycle once reset has acted, as before.
The gate check now also holds every clock gate on in each cycle while
``clk`` is in reset (Boerne-UCF design specification, sections 6 and 7),
both in ``make gate-idle`` and in the random-start runs. Both checks run in
``make test`` and ``make signoff``.

After (R1): every random-start run passes, each seed with a start
signature of its own, and the gate check passes in all twelve bench runs::

   PASS  test=reset_clk,start_seed=1: BENCH PASS, 858 idle and 189 reset cycles checked, start signature 1f88b333
   PASS  test=reset_apb,start_seed=1: BENCH PASS, 415 idle and 440 reset cycles checked, start signature 1f88b333
   PASS  test=reset_min,start_seed=1: BENCH PASS, 436 idle and 328 reset cycles checked, start signature 1f88b333
   RESET RANDOM PASS

Seeds 2 and 3 give the same counts with the signatures f8b3cb2d and
997d8d91. The check takes about 15 s with four jobs.

With mutant 8 applied as ``tests/cases/reset_late_inverted.patch``,
``make reset-random-case`` sees every random-start run fail on the reset
rule::

   FAIL  test=reset_clk,start_seed=1: 186 violations of the reset rule, the first being
           clk cycle 3 ucf_tb.dut.u_lookup_gate.u_gate enable is 0 with clk in reset

The random start found no fault in the RTL. The sign-off mutant check runs
the bench from its fixed start and still lists mutant 8 as a survivor
(``runs/mutants.rst``, section 4).

2.3 Size of the final layout
----------------------------

``make cell_breakdown`` reads the stage databases and counts every placed
cell of the final layout, as the sign-off command's ``placed_cells`` does
(every standard cell but fill, decap and tap), by kind and by the first
stage database that holds it. A cell that fits no kind, or a total that
differs from the count, fails it. Hold buffers are sorted by the endpoints
that their fan-out reaches: a buffer that reaches only SI pins serves a scan
input, one whose input traces back through buffers to an input port serves
a port input, one that reaches a macro pin serves a macro input, and the
rest serve register data. A buffer that serves both a scan input and a data
or macro pin is counted with the data or macro input.

The table below was written by ``make cell_breakdown`` inside R1's ``make
signoff``. It gives the final layout of R1 by kind and by adding stage. The
ECO also made eight clock buffers one size larger, which adds no cell.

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

The planned 50,000 is the count at detailed placement (Boerne-UCF design
specification, section 13). The clock tree stage adds the leaf gates, the
tree buffers, the pads above and below the gates, the enable buffers and
most hold buffers, and global route and the ECO add the rest of the hold
buffers.

2.4 One commit for the run
--------------------------

P10's checkout moved forward twice during the run (placement at a09637a,
back end at 3189703, sign-off at d965551). R1 ran from commit 4769115 alone,
as section 1 describes.

3. Verdict
==========

The second ``make signoff`` of R1 ran every own check again on the final
layout, all of which passed, and then S8, and ended with exit status 0
after 47 minutes (05:12:19 to 05:59:16). Its own checks: floorplan and
scan settings, four-state reset simulation, gate check in all twelve bench
runs and its case, random-start reset runs and their case, clock report in
both modes at SS and FF and its case, scan shift through all 32 chains
(9,176 flops, 422 cycles), hold buffers (8.13%) and SLVT share (0%) and
their case, idle power (12.85%) and its case, port budgets and their cases,
and the cell breakdown. The verdict lines of S8::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1788 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ucf: 30 passed; not applicable: frozen, antenna, levels, faults

S8's record check compared R1's figures with the record of S7 in commit
4769115. The record run S9 on the same build folder gave ``SIGNOFF PASS
ucf: 29 passed; not applicable: frozen, antenna, levels, faults, record``
with the same figures (setup 0.053681 ns, hold 0.0053 ns), and its
``runs/signoff.csv`` is committed after the release. The goals hold the die
at 55,504 um2 (55,400 to 55,610) and 2.000 wide to high (1.99 to 2.01).

4. Before and after
===================

The table compares the closing run P10 (sign-off run S7) with R1 (S8) on
the extracted final layout.

==============================  ========================  ========================
Figure                          P10, S7                   R1, S8
==============================  ========================  ========================
Sign-off verdict                SIGNOFF PASS, 29 passed   SIGNOFF PASS, 30 passed,
                                                          with --release
Setup, func, SS                 +53.7 ps                  +53.7 ps
Hold, func, FF                  +0.8 ps                   +5.3 ps
Hold, func, SS                  +14.8 ps                  +20.1 ps
Hold, shift, FF                 +0.8 ps                   +5.3 ps
Clock latency, SS               274.9 to 330.6 ps         274.9 to 330.6 ps
Clock skew, SS                  55.7 ps                   55.7 ps
Clock slew, every tree pin, SS  53.6 ps                   53.6 ps
Hold buffers                    8.12% of cell area        8.13%
Idle power / full load          12.85%                    12.85%
placed_cells                    59,651                    59,659
Cells added by the ECO          0 (8 clock buffers        8 (7 hold buffers, 1
                                resized)                  delay cell), 8 clock
                                                          buffers resized
Die                             333.18 x 166.59 um        333.18 x 166.59 um
                                                          (55,504 um2, goal
                                                          55,400 to 55,610)
Static drop, VDD                2.20%                     2.20%
DRC deck, 0 judged markers      116 of 578 windows        116 of 578 windows
Reset runs from random starts   not run                   9 of 9 pass
Mutant 8 of seed 2              survivor                  survivor in sign-off,
                                                          caught by make
                                                          reset-random
==============================  ========================  ========================

5. Worst paths
==============

The worst paths of S8, from its reports:

======================  ===========  ======================================================
Check                   Slack        Path
======================  ===========  ======================================================
setup, func, SS         +53.7 ps     ``u_tag_array.g_way[3].u_tag`` macro to
                                     ``u_replace.tree_root[31]`` D
hold, func, FF          +5.3 ps      ``u_fill_queue.b_data[69]`` to the data macro
                                     ``u_data_array.g_way[3].g_chunk[0]`` ``wd_in[69]``
hold, func, FF, next    +5.4 ps      ``lk_addr[28]`` to ``u_lookup.l1_addr[28]`` D
hold, shift, FF         +5.3 ps      ``u_fill_queue.b_data[69]`` to the same macro input
hold, func, SS          +20.1 ps     ``lk_addr[28]`` to ``u_lookup.l1_addr[28]`` D
setup, shift, SS        +704.9 ps    ``u_counters.snapshot[158]`` to ``u_apb.prdata[30]`` D
======================  ===========  ======================================================

6. Layout
=========

.. image:: images/layout_r1.png

7. Failed, not run or not met
=============================

Failed:

- The first ``make signoff`` of R1 failed at its last step, the sign-off
  command, which refused ``--record`` together with ``--release`` (section
  1). Every stage and every own check had passed before it. The release
  run was therefore made of two ``make signoff`` calls on one build folder,
  and its record was written by a sign-off run of its own (S9, which also
  gave ``SIGNOFF PASS ucf: 29 passed``).
- The first ECO trial on P10's routed database left the shift session's
  net open (section 2.1); the fix was tried on the same database before
  the release commit.

Not run or partly run:

- The sign-off DRC deck ran on a draw of 116 of the die's 578 windows in S8
  and S9 (the same draw). The draws of seeds 1 and 2 ran on P10, whose
  layout differs from R1's only by the ECO's eight cells; they were not run
  on R1.
- The clock report and the port budgets are made at SS and FF only; the
  sign-off command times TT as well.
- No second release run was made from an empty build folder with
  ``--release`` alone.

Weaknesses left standing:

- Hold at FF has 5.3 ps of margin (+5.4 ps on ``lk_addr[28]``), the ECO's
  5 ps margin on the flow's extraction, on top of the 10 ps hold
  uncertainty.
- The leaf gates' enables lost setup slack to the pads below them (41.0 ps
  at SS on placement parasitics at the tree stage, as in P10).
- The idle power figure is an estimate at TT with the macros left out.
- Sign-off mutant 14 is caught by the own gate check only and mutant 8 of
  seed 2 by the own random-start reset runs only. The reset rule of the
  gate check is judged from cycle 3 after time zero, since from a random
  start the reset synchronizer's state is unknown before that.
- The random-start runs give each macro word its own draw from the bench,
  because the simulator gives every word of one memory the same start.
- In the cell breakdown, a hold buffer that serves both a scan input and a
  data or macro pin counts with the data or macro input (838 such buffers
  in a count on P10's databases, which shares R1's hold buffers up to the
  ECO). The picture's legend sorts cells by its
  own name rules, so its hold buffer and clock tree counts (6,801 and
  1,628) differ from the breakdown's (6,802 and 1,685).
- Pin sides are checked by the floorplan check on the placed database
  only.

8. Rebuild
==========

Release 1.0 is rebuilt by one call from a clean checkout of its commit with
an empty build folder:

.. code-block:: sh

   git checkout 4769115
   make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS=--release

An outside rebuild of release 1.0, one call from a clean checkout of
6fe0e7c (whose flow and views are those of 4769115) with an empty build
folder and no lock folder beside it, took 142 minutes on 15 cores and gave
``SIGNOFF PASS ucf: 29 passed; not applicable: lock, frozen, antenna,
levels, faults``, with R1's figures to the digit and a LEF equal byte for
byte to the committed one.
