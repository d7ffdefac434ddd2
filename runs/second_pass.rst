.. ============================================================================
.. second_pass.rst    second routed pass, P6
.. ============================================================================

==================================
Second full pass, P6
==================================

1. Run
======

P6 is the second run of the block to GDS, on the RTL of commit 44331bb (RTL
freeze), with the flow of the commit of this record. It changes the clock
tree, the power grid over the register files and the ECO stage, each for a
miss of the first pass (``runs/first_pass.rst``, sign-off run S3):

====================================  ==========================================
Miss of P5                            Change in P6
====================================  ==========================================
hold at FF -31.9 ps on flop-driven    each SRAM clock pin gets one BUFx12 at the
data macro inputs: the SRAM branch    pin, fed from the nearest last-level net
had 150 um wires with no repeater,    of the register tree, and is padded like a
161.7 ps on one wire at FF            branch (``flow/cts.tcl``)
clock slew 197.6 ps at TT on free     free registers grouped by bisection, at
registers of a spread leaf buffer     most 12 to a BUFx6f leaf buffer
setup at SS -8.1 ps at fill queue     each RTL gate's enable reaches its leaf
leaf gates behind a chain of eight    gates through a buffer tree of its own
BUFx16f                               (BUFx6f, at most 12 loads, by bisection)
idle power 18.73% of full load: 724   padding shared at tree nets where every
BUFx4 pads drew 1.96 mW in idle       branch below needs it, BUFx2 at branches
static drop 3.0077% at a register     M5 strap pairs every 1.08 um over the
file: 18 V4 cuts to its M4 bars       register files (108 V4 cuts)
SPEF read back gave 729 nets named    every net named apart from the instances
like instances no wire                (``rename_clashing_nets``)
ECO route rerouted every net          extraction in a session of its own, only
                                      touched nets lose their wires
====================================  ==========================================

The placement is P5's: the new grid over the register files left global
placement unchanged (WNS +37.6 ps after detailed placement, as in P5).

2. Clock tree probes
====================

Idle power was the one miss whose fix was not clear from the reports. Five
probes ran the clock stage on P5's placement up to the padding
(``UCF_CTS_PROBE``), and the clock buffers' power in idle was read with
P5's idle activity on the probe's database (TT, placement parasitics).

=====  ==========================================  ============  ==========
Probe  Tree                                        Latest (SS)   Clock bufs
=====  ==========================================  ============  ==========
P5     leaf gates, branch padding with BUFx4       325.6 ps      3.84 mW
a      P6 tree, shared padding, BUFx4 pads         325.3 ps      3.54 mW
b      a, and a root gate at the clk pin for the   403.0 ps      not read
       fill and queue units
c      a, and a gate over each 12 leaf gates of    508.9 ps      not read
       those units
d      c with 4 leaf gates to a gate               406.0 ps      not read
e      a, and the last-level buffer swapped for    352.9 ps      4.45 mW
       a gate where all its loads are one unit's
P6     a, with BUFx2 pads and BUFx12 shared pads   325.3 ps      2.95 mW
=====  ==========================================  ============  ==========

Latest is the latest mean arrival of a register branch before padding at
SS. A gate ahead of the leaf gates added 55 to 180 ps to its unit's
branches, over the 350 ps latency limit, and the swap of probe e made only
27 of 63 last-level nets gateable and its latest branch 28 ps later, so
that every other branch took more padding. P6 keeps the flat tree.

3. Results
==========

P6 ran with the flow of commit f60b9b1. The tree stage met setup (+7.1 ps
at SS) and hold (+9.9 ps at FF) on placement parasitics, and global route
had no overflow (15.42% of the resources, 635 mm of wire), with +8.0 ps of
setup at SS and +13.9 ps of hold at FF after its repair. The detailed route
converged to no violation in eight iterations (46 minutes at 8 threads),
from 22,940 after the first. The ECO stage found nothing to repair on the
extracted database (setup +20.6 ps at SS, hold +2.0 ps at FF), so the
routed database went on to fill and GDS unchanged.

The table gives the sign-off command's worst slack (run S4,
``runs/signoff.csv``), on the extracted layout with the committed
constraints. Paths through the SRAM macros are estimates.

=====  ======  ==============  =====================================
Mode   Corner  Setup           Hold
=====  ======  ==============  =====================================
func   SS      +20.6 ps        met
func   TT      met             met
func   FF      met             -0.7 ps, 1 endpoint
shift  SS      met             -6.0 ps, 1 endpoint
shift  TT      met             -9.6 ps, 1 endpoint
shift  FF      met             -14.7 ps, 3 endpoints, -18.8 ps
=====  ======  ==============  =====================================

==============================  ==========================================
Figure                          P6
==============================  ==========================================
global route overflow           0
detailed route violations       0
standard cells                  45,013 (sign-off count), 29,553 um2 with
                                macros
hold buffers                    8.28% of standard-cell area
clk latency, func, SS           249.9 to 322.2 ps, skew 72.3 ps
clk latency, func, FF           161.4 to 213.5 ps, skew 52.1 ps
SRAM clock pins                 6.6 ps (SS) and 6.3 ps (FF) before the
                                flops' mean
clock pin slew, TT (sign-off)   up to 113.4 ps, 70 of 9,151 pins over 60
static IR drop                  2.20% on VDD, 2.18% on VSS (estimate)
idle standard-cell power        15.33% of full load (3.38 of 22.03 mW)
==============================  ==========================================

.. image:: images/layout_p6.png

Against P5, the SRAM clock pins moved from 68 ps after their launching
flops at FF to 6 ps before the flops' mean, which took the 297 hold misses
on flop-driven macro inputs off; the fill queue enables met setup with 20.6
ps to spare; the SRAM clock section buffers and their 366 ps of slew are
gone, so the electrical check passes; the register file grid took the
worst drop from 3.0077% to 2.20%. Idle power fell from 4.30 to 3.38 mW: the
padding took 466 BUFx2 and 25 BUFx12 where P5 had 724 BUFx4.

4. Sign-off run S4
==================

.. code-block:: text

   SIGNOFF FAIL ucf (not signed off): 24 passed; failed: ir, electrical;
   open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

S4 ran with the pending list of P5, so ir and electrical failed only on
their pending rows, which no longer matched a miss ("nothing fails under
the pending row"); the rows were then removed. Slack and clocks stand open
with P6's figures in ``signoff/pending``. Every other check passed,
drc among them on 116 of 578 windows.

5. Misses
=========

Hold. One func endpoint at FF misses by 0.7 ps, the capture register of
``lk_addr[17]``. In shift, ``scan_in[11]`` reaches the SI pin of
``u_counters.count[69]`` 6.0 to 14.7 ps early. That register sits behind a
clock gate; in shift the test enable holds every gate open, and OpenROAD's
timer then passes no clock edge through the gate, so the tree stage's shift
repair never saw the path (its clock report leaves 8,995 registers out in
shift for the same reason).

.. code-block:: text

   fail hold/shift/FF: -0.014679 ns (at least 0), scan_in[11] to
     u_counters.count[69]$_SDFF_PP0_/SI; 3 of 21249 endpoints miss

Clock slew. 70 register clock pins exceed 60 ps at TT, worst
``u_lookup.l2_valid`` (113.4 ps). The leaf gates group their registers by
count alone, and registers along a port edge (the lookup's outputs, the
fill path's line valid bits) make groups of 16 that span the edge: one leaf
gate drives 49 fF there.

Idle power. 15.33% against 15%. The clock network still runs down to the
leaf gates in idle; the last-level BUFx24 of the tree (63, 0.86 mW) are the
largest part left after padding.

ECO. On P5's routed database the repair in a session of its own inserted
240 hold buffers and routed only the 482 touched nets; one pin lost its
access point (DRT-1231) and its net was routed again, but 107 markers
(shorts and end-of-line spacing on M2 and M3 beside the new cells) stood
through every iteration and through three rounds of rerouting the nets
that they name. The stage keeps the routed database in that case and says
so in its log.

6. P7
=====

P7 took P6's placement through the flow of commit 49cf67a, which answers
three of P6's misses:

- clock slew: a leaf gate's group is bisected further while its registers
  span more than 30 um in width plus height (655 leaf gates against 565);
- idle power: the tree's 69 last-level buffers are BUFx12 in place of
  BUFx24;
- shift hold: global route repairs scan hold in the func session with
  scan_en, scan_mode and the scan inputs freed, so that registers behind
  clock gates are timed.

The tree's branches spread less before padding (198.2 to 305.4 ps at SS,
against 196.2 to 325.3 in P6), and padding took 341 buffers against 491.
Tree stage: setup +2.0 ps at SS, hold +7.8 ps at FF, hold buffers 8.27%.
Global route: no overflow, setup +2.0 ps, hold +13.4 ps at FF after repair;
a 20 ps hold margin there took 3,192 hold buffers and was set back to 15 ps
(390). The scan hold repair left 24 endpoints (RSZ-0064), all on scan_en
paths that the sign-off command does not time, since it holds scan_en.
Detailed route: no violation after eight iterations (14 threads).

The extracted database missed setup by 20.3 ps at SS and hold by 4.5 ps at
FF, and the ECO stage repaired it: 2 cells resized and 5 hold buffers, 13
nets routed again, 21 markers after the first iteration and none after the
second (18 minutes). Final, on the flow's extraction: setup +5.3 ps at SS,
hold +5.6 ps at FF.

Sign-off run S5 (``runs/signoff.csv``) on P7:

=====  ======  ==============  =====================================
Mode   Corner  Setup           Hold
=====  ======  ==============  =====================================
func   SS      met             met
func   TT      met             met
func   FF      met             met
shift  SS      met             -10.0 ps, 2 endpoints
shift  TT      met             -5.3 ps, 2 endpoints
shift  FF      met             -5.0 ps, 2 endpoints
=====  ======  ==============  =====================================

==============================  ==========================================
Figure                          P7
==============================  ==========================================
global route overflow           0
detailed route violations       0, and 0 after the ECO route
standard cells                  29,580 um2 with macros
hold buffers                    8.56% of standard-cell area
clk latency, func, SS           247.0 to 291.4 ps, skew 44.4 ps
clk latency, func, FF           160.5 to 194.4 ps, skew 33.9 ps
clock pin slew                  sign-off clocks check passes; no register
                                clock pin over 60 ps at SS in the clock
                                report, which fails on 54 buffer inputs
                                of the tree (up to 85.4 ps at SS, at
                                clkbuf_leaf_60_clk/A)
static IR drop                  2.20% on VDD, 2.18% on VSS (estimate)
idle standard-cell power        13.15% of full load (2.85 of 21.69 mW)
==============================  ==========================================

.. image:: images/layout_p7.png

.. code-block:: text

   SIGNOFF FAIL ucf (not signed off): 26 passed; failed: clocks; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup slack in S5 is +5.3 ps (func, SS). S5 ran with P6's pending
list, so clocks failed only on its pending row,
which no longer matched a miss; the row was then removed. The one miss
left is shift hold on ``scan_in[10]`` to the SI pin of
``u_counters.snapshot[149]`` and one more scan input path. The scan hold
repair at global route timed these paths, but it stopped on the spurious
scan_en paths that freeing scan_en brings in (RSZ-0064); repairing with
``-allow_setup_violations`` on the scan paths alone, or an ECO in shift on
the routed database, is the next step, and neither was run.

The own clock report (``make clock_report``) limits slew to 60 ps at every
pin of the tree and so still fails, on 54 buffer inputs in each mode: the
last-level BUFx12 and some padding buffers see up to 85.4 ps at SS from
the long wires above them. The other own checks pass on P7's final layout:
hold buffers 8.56%, SLVT 0%, idle power 13.15%.

The ECO route that failed on P5's database (107 markers) converged on P7's,
where the repair touched 7 cells against 241.
