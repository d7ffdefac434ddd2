.. ============================================================================
.. placement.rst    first placements and the fixes they called for
.. ============================================================================

=====================
Placement runs P1-P3
=====================

1. P1: ripple counters
======================

The first run synthesized with the platform's adder map, which builds every
adder from full and half adder cells in a ripple chain. The 32-bit counters
missed the clock by far, and repair could not recover them.

.. code-block:: text

   0* | -337.078 | -133001.0 | -29908.1 | 468 | u_counters.count\[159\]$_SDFF_PP0_/D
   final | -274.570 | ... | 73 | u_counters.count\[159\]$_SDFF_PP0_/D
   worst slack max -274.6

The adder map was set empty in ``flow/config.mk``, so that Yosys builds its
own carry lookahead. No RTL change was needed.

2. P2: port valids on clock gate enables
========================================

With the adder map off, placement met timing (+7.4 ps, TNS 0), but the worst
path ran from ``dg_valid`` at 420 ps through about 300 ps of buffer tree to
some 450 loads, then into the load-enable mux of all 384 F1 data bits. The
same port drove the enable of the fill path's clock gate (+15.7 ps), which
sits near the root and would see an early clock once the tree is built, and
``lk_valid`` drove the lookup gate in the same way.

The RTL was changed (101d7d4): F1 has a clock gate of its own, opened by the
accept and placed beside F1, and loads the port data on every gated edge with
no enable mux. The root fill gate now opens on registered state alone. The
lookup port register L1 runs on the free clock, so ``lk_valid`` reaches no
gate enable.

3. P3: window depth 8
=====================

P3 took the change above and the window depth of 8 from the trial synthesis
record. Placement met timing with 24 ps to spare, and placed 48,845
standard cells without taps (53,210 at W = 12 in P2), 2.3% under the planned
50,000.

.. code-block:: text

   detail_place: worst slack max 24.1, tns max 0.0
   Design area 28420 um^2 54% utilization.
   outline 332.100 x 166.050 um, starting utilization 0.5192, placed 0.5361

The worst paths are now the staging register's set through the victim
choice to a data macro's enable (+24.1 ps), and a tag macro through the
compare to the replacement state (+24.9 ps). The replacement flops settle at
the west edge, about 80 um from the tag macros, where the plan puts them
beside the tags. An inclusive placement region did not move them. Two
exclusive fences just north of the tag macros, 92 x 10 um and then 96 x 16 um
for the 760 replacement flops, each made global placement diverge
(GPL-0305, then GPL-0307), so that part of the floorplan is open.

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

A third attempt set the 760 flops by script in every other row just north
of the tag macros, held them while the rest was placed, and then released
them to detailed placement (a scratch run, not in the flow). Global
placement converged (+16.7 ps), but detailed placement ended at -2.0 ps
against P3's +24.1 ps. The worst path moved to the victim choice: the
staging register's set drives the 256-to-1 read of the replacement state,
now in the north band, and the victim then runs back south to the enables
of the data macros.

.. code-block:: text

   Startpoint: u_fill_queue.b_meta[1]$_DFFE_PP_
   Endpoint: u_data_array.g_way[2].g_chunk[2].u_data.u_macro
      4   20.3  196.0  118.1  753.6 v _48985_/Y (OR3x1_ASAP7_75t_L)
      3   14.7  219.8  179.2  932.8 ^ _48988_/Y (NAND2x1_ASAP7_75t_L)
                             -2.0   slack (VIOLATED)

The replacement state thus serves two paths that pull it apart, the hit
update from the tags and the victim choice into the data row. Placing it
beside the tags needs the victim taken one cycle earlier, when a line moves
from A into B, with later hit updates to that set applied to it. That is an RTL
change for the next pass, and the flow keeps P3's placement until then.

4. P5: victim from a register
=============================

P5 took the RTL change of commit 44331bb. The three replacement bits of a
line's set are copied into a register when the line moves from A into B, and
that copy takes every later hit and fill to its set, so the victim leaves a
register and the 256-to-1 read ends in one. The bench and the mutant check
pass on it, and the flow now sets the replacement flops in rows north of the
tag macros before global placement, as the third attempt above did.

======================  ==========  ==========
Figure                  P3          P5
======================  ==========  ==========
global placement WNS    +16.7 ps    +44.0 ps
detailed placement WNS  +24.1 ps    +37.6 ps
TNS                     0           0
======================  ==========  ==========

The worst path is now the tag compare into the replacement state, with the
flops beside the tags.

.. code-block:: text

   Startpoint: u_tag_array.g_way[2].u_tag.u_macro
   Endpoint: u_replace.tree_root[221]$_SDFFE_PP0P_
     1    2.0    7.7  239.8  239.8 ^ u_tag_array.g_way[2].u_tag.u_macro/rd_out[5] (fakeram_256x64)
     1    1.9   28.7   46.6 1014.5 v _63179_/Y (OA211x2_ASAP7_75t_L)
                               37.6   slack (MET)

.. image:: images/placed_p5.png

The picture of P5 (``flow/placement_picture.py``, P3's is
``images/placed_w8.png``) colours the flops of each unit:
fill path blue, fill queue orange, lookup green, replacement red, APB and
counters violet. Combinational cells are brown, macros grey.
