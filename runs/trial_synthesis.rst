.. ============================================================================
.. trial_synthesis.rst    window depth and cell count of the trial synthesis
.. ============================================================================

================================
Trial synthesis and window depth
================================

1. Runs
=======

The window depth W was set twice. The first trial synthesis, on the RTL of
commit 9daeeda before the RTL freeze, chose W = 8 from flat synthesis totals
of 48,705, 49,827 and 51,441 cells at W = 8, 10 and 12 and a placement at
W = 12. This record gives the second choice, made on the frozen RTL with the
sign-off command's placed_cells.

The flow of commit e194b4d was run up to detailed placement at W = 8, 10 and
12, with only the ``W`` parameter of ``u_fill_path`` in ``rtl/ucf.sv``
changed between the runs. The W = 10 placement is run P8. The W = 8
placement gives the same slack and area as P5's placement (+37.6 ps,
28,420 um2). The placed count of each run was read by the sign-off
command's placement check (``signoff run`` with ``--only placement``) on
``detail_place.odb``.

The cells of each unit come from ``flow/trial_synthesis.sh``, which runs the
flow's synthesis steps in Yosys (``read_slang``, ``synth``, ABC with the
flow's speed script at 1,111 ps) with the hierarchy kept, on the ASAP7 LVT
SS libraries, with the 22 macros as black boxes and no scan. It then counts
the cells under each unit's instances. It was run single-threaded at
W = 8, 10 and 12 on the RTL of commit e194b4d, and at W = 8 on the RTL of
commit 9daeeda, each into a folder of its own outside the checkout.

.. code-block:: text

   flow/trial_synthesis.sh 10 /var/cache/boerne-ucf/h_trial/w10

2. Cells per unit
=================

The table gives the standard cells of each unit from the first trial and
from the script. The row of ``ucf`` and wrappers holds the top level, the
fill path shell, the synchronizers, the clock gates and the macro wrappers.
Buffers are counted, and the last row leaves buffers and ties aside.

========================  ==========  ==========  ========  ========  ========
Unit                      First       Script      Script    Script    Script
                          trial,      9daeeda     e194b4d   e194b4d   e194b4d
                          W = 8       W = 8       W = 8     W = 10    W = 12
========================  ==========  ==========  ========  ========  ========
``ucf_window``            2,347       3,703       2,741     2,757     2,773
``ucf_match``             1,058       1,029       1,024     1,032     1,072
``ucf_select``            1,054       1,054       1,111     1,465     1,837
``ucf_pack``              7,785       8,611       8,743     9,750     10,328
``ucf_fill_queue``        24,425      24,741      24,726    24,473    24,473
``ucf_fill_write``        130         130         130       130       130
``ucf_lookup``            3,707       4,230       4,604     4,604     4,604
``ucf_replace``           7,289       7,450       7,894     7,894     7,894
``ucf_counters``          2,154       2,261       2,289     2,290     2,294
``ucf_apb``               645         677         679       679       679
``ucf`` and wrappers      116         143         146       146       146
total                     50,710      54,029      54,087    55,220    56,230
buffers and ties aside    not given   48,817      48,823    49,854    50,749
========================  ==========  ==========  ========  ========  ========

The script does not reproduce the first trial's table. On the same RTL at
W = 8 it gives 54,029 cells, 6.5% more than 50,710. ``ucf_select`` and
``ucf_fill_write`` agree exactly, and ``ucf_match``, ``ucf_fill_queue`` and
``ucf_replace`` within 3%. ``ucf_apb`` and ``ucf_counters`` are 5% over,
``ucf_pack`` 11%, ``ucf_lookup`` 14% and ``ucf_window`` 58%. The first
trial's script is not in the repository, so the cause cannot be traced.
Its ``ucf_fill_write`` count is matched only without the flow's ``insbuf``
step, which in a kept hierarchy adds 390 buffers to that unit, so the
script leaves it out. The script's figures replace the first trial's.

W moves the cells of ``ucf_pack`` and ``ucf_select`` and little else, about
1,100 cells from W = 8 to W = 10 and 2,100 to W = 12 in the hierarchical
runs. The fill queue stays the largest unit at about 24,500 cells, since
each of its 64 entries keeps 65 bits of metadata in flops with a
write-enable mux and a 65-bit 64-to-1 read mux.

3. Placed cells
===============

The table gives the outline and slack of each placement. The outline is
sized from the synthesized area at 52% starting utilization, and the slack
is the worst setup slack at SS after detailed placement.

=====  ============  ==================  ===========  ===========  ========
W      placed_cells  Die (um)            Core (um2)   Start        WNS (ps)
                                                      utilization
=====  ============  ==================  ===========  ===========  ========
8      48,899        331.56 x 165.78     52,836.2     0.5207       +37.6
10     50,740        333.18 x 166.59     53,364.1     0.5193       +76.8
12     51,869        333.72 x 166.86     53,540.7     0.5203       +90.9
=====  ============  ==================  ===========  ===========  ========

The floorplan and detailed placement logs of P8 contain the lines below.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 333.180 166.590 ) um
   [INFO IFP-0102] Core area:                        53364.112 um^2
   synthesized cells 6642.1 um2, macros 21067.2 um2
   outline 333.180 x 166.590 um, core 53364.1 um2, utilization 0.5193
   [INFO RSZ-0026] Removed 5349 buffers.
   Total cells:                   50740
   worst slack max 76.8
   tns max 0.0
   Design area 28629 um^2 54% utilization.

4. Decision
===========

W = 10 is the chosen depth, because its 50,740 placed cells come nearest
the planned 50,000. They are 740 (1.5%) over it, against 1,101 under at
W = 8 and 1,869 over at W = 12. Setup slack is met at every depth, so
timing does not decide. A line at W = 10 can take at most four micro-ops
of the newer group, which still covers every candidate that straddles the
two groups. The testbench passed all twelve runs at W = 10 with vectors
regenerated by the reference model at the same depth (commit e194b4d).

5. Counts compared
==================

Three counts have been quoted for the block, and they measure different
things. synth_cells counts every cell of the synthesized netlist,
logic_cells leaves its buffers and ties aside, and placed_cells counts
every standard cell of a layout but fill, decap and tap cells. The table
gives them at each depth, from the flow's flat synthesis (``synth_stat.txt``)
and a count by cell name on each ``detail_place.odb``. At W = 8 the
synthesized netlist has the same counts as that of P7.

=========================================  ========  ========  ========
Figure                                     W = 8     W = 10    W = 12
=========================================  ========  ========  ========
logic cells other than inverters           39,007    40,686    41,732
inverters                                  6,006     6,085     6,175
buffers of synthesis                       5,343     5,349     5,655
ties                                       2         2         2
synth_cells                                50,358    52,122    53,564
logic_cells                                45,013    46,771    47,907
buffers of placement                       3,884     3,967     3,960
placed_cells, detailed placement           48,899    50,740    51,869
=========================================  ========  ========  ========

The floorplan removes every synthesis buffer and repair then adds its own,
so placed_cells is logic_cells plus the placement's buffers and ties. At
W = 8 that is 45,013 + 3,884 + 2 = 48,899. The figure of 45,013 quoted for
P5 to P7 is logic_cells of their synthesized netlist, and 48,845 is
placed_cells of P3's detailed placement, made at W = 8 on the RTL of commit
101d7d4 before the freeze. On P7's final layout placed_cells is 57,506, with
the clock tree, hold and repair buffers added. The specification uses
placed_cells alone, read on the detailed placement to choose W and on the
final layout for the results.
