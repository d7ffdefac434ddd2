.. ============================================================================
.. trial_synthesis.rst    window depth and cell count of the trial synthesis
.. ============================================================================

=================================
Trial synthesis and window depth
=================================

1. Runs
=======

The full RTL was synthesized at window depths of 8, 10 and 12 with Yosys
(``read_slang``, ``synth``, ABC with the flow's speed script at 1,111 ps),
mapped to the ASAP7 LVT SS libraries with the 22 macros as black boxes and
no scan. Only the ``W`` parameter of the fill path instance differed between
the runs. The hierarchical runs keep each unit's cells apart, and the flat
runs give the totals that the placement starts from. The placed count comes
from the flow's own synthesis (OpenROAD-flow-scripts) and placement at
W = 12, read from ``detail_place.odb`` without taps, fill or macros.

The table gives the standard cells of each unit.

========================  ========  ========
Unit                      W = 8     W = 12
========================  ========  ========
``ucf_window``            2,347     2,363
``ucf_match``             1,058     1,079
``ucf_select``            1,054     1,786
``ucf_pack``              7,785     10,116
``ucf_fill_queue``        24,425    24,408
``ucf_lookup``            3,707     3,707
``ucf_replace``           7,289     7,289
``ucf_counters``          2,154     2,154
``ucf_apb``               645       645
``ucf_fill_write``        130       130
top, synchronizers,       116       116
gates, wrappers
total                     50,710    53,810
========================  ========  ========

The next table gives the totals of the flat runs and the placed count.

=====  ===================  =======================
W      Flat synthesis       Placed (no taps, fill)
=====  ===================  =======================
8      48,705               see section 3
10     49,827               not placed
12     51,441               53,210
=====  ===================  =======================

2. Decision
===========

The window depth moves about 3,100 cells between W = 8 and W = 12, almost
all in the crossbar and field merge of ``ucf_pack`` and in ``ucf_select``.
The fill queue is the largest unit at about 24,400 cells, since each of its
64 entries keeps 65 bits of metadata in flops with a write-enable mux and a
65-bit 64-to-1 read mux, against about 3,700 flops in the plan. Placement
adds about 3% to the flat count. W = 8 comes nearest to 50,000 placed cells,
so it is the chosen depth. A line still sees every candidate that straddles
the two groups, because a triple reaches at most two micro-ops into the newer
group. The testbench passed all twelve runs at W = 8 with vectors regenerated
by the reference model at the same depth.

3. Placed count at W = 8
========================

See the run table in ``runs/README.rst`` for the placed count of the first
flow run at W = 8.
