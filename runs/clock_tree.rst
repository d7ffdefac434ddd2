.. ============================================================================
.. clock_tree.rst    clock trees and global routes of the ucf block
.. ============================================================================

=================================
Clock tree and global route
=================================

1. Run
======

P4 took the placed database of P3 (W = 8, commit 101d7d4, with the scan stitch
fix of bf7ff08) through ``flow/cts.tcl`` and the global route stage of
``flow/route.tcl``. The tree puts five clock gates (ICGx5) in a row below the
``clk`` pin and leaves the F1 gate beside F1, takes the 22 macro clock pins off
the net and hangs them on a branch of their own that is padded to arrive up to
40 ps before the flops, builds the gated trees with BUFx12 and BUFx8 and the
clock wires estimated on M5, and then reads the SDC again with the tree built
before repair. A second pass repairs hold in the shift mode. An earlier
attempt on the W = 12 database of P2 gave the same picture.

2. Results
==========

The table gives the figures at each step, on placement parasitics before
global route and on global-route parasitics after it.

==========================  ==========  ==========  ==========  ==========
Step                        SS setup    SS hold     FF hold     Hold bufs
==========================  ==========  ==========  ==========  ==========
tree built, old SDC         -177.1 ps   -333.0 ps   -221.6 ps   0
after repair, func          -23.3 ps    -47.4 ps    -65.0 ps    7,105
after repair, shift         +754 ps     met         +15.0 ps    159 more
global route, setup repair  +0.9 ps     -41.9 ps    not read    see log
==========================  ==========  ==========  ==========  ==========

Global route has no overflow (14.9% of the resources used, 621 mm of
wire). Hold buffers take 6.54% of the cell area, under the 10% limit, but
hold repair stopped at its buffer limit with hold still failing.

.. code-block:: text

   [INFO RSZ-0032] Inserted 7105 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   cts fast hold  wns    -65.0 ps  tns    -8257.7 ps
   Total          5889452        878193           14.91%             0 /  0 /  0

3. Diagnosis
============

The clock is the cause. The flops see 145 ps (F1, behind its own gate) to
380 ps (the lookup registers), so the skew within ``clk`` is about 235 ps
against 80 ps, and the latest flops are 30 to 40 ps over the 350 ps
insertion limit. The gated trees are six to seven buffer levels deep below
gates that stand at the root. The worst hold endpoints are scan inputs
between trees of different depth (fill queue metadata into the lookup port
register, for example), which the func mode times too, and flop-driven macro
inputs. On the W = 12 attempt the enables of the fill and lookup gates missed
setup by 60 and 36 ps, because a gate at the root sees its clock about 270 ps
before the mean of the flops that the port budgets count from; the RTL change
of 101d7d4 took the port valids off those enables.

A detailed route of an unrepaired tree on the W = 12 database showed 23,543
violations after the first iteration, mostly end-of-line keep-outs and
shorts on M2, and was stopped.

4. Next
=======

- A shallower tree: larger leaf clusters and a buffered trunk with each gate
  placed at its register group, so that no flop is over 350 ps and the gated
  branches balance within 80 ps.
- Hold repair after that, with the scan paths ordered by tree to avoid
  crossing branches.
- M2 pin access and the end-of-line rule before the next detailed route.

5. P5: clock gates at the leaves
================================

P5 starts from the placement of commit 44331bb (placement record, P5). Each
RTL clock gate is cloned into leaf gates (ICGx5) of at most 16 registers,
grouped by bisecting the registers' positions, and each clone stands at the
middle of its group and drives it without a buffer. The tree builder is run
on ``clk`` and ``pclk`` only, so that it builds one tree to the 565 leaf
gates and the free registers. It takes the gates for macros, so the leaf
clusters are set by its macro options.

Probes on P3's database, stopped after the tree, set the options. With the
defaults the far corners came 100 ps late, because the builder drew 100 to
150 um leaf wires without a repeater.

.. code-block:: text

   2   13.0   17.5   36.7  216.0 ^ clkbuf_4_8_0_clk/Y (BUFx24_ASAP7_75t_L)
   4   19.0   27.7  105.4  357.2 ^ clkbuf_leaf_134_clk/Y (BUFx24_ASAP7_75t_L)
  16   11.1   34.6   47.6  404.8 ^ u_lookup_gate_u_gate_clone_27/GCLK (ICGx5_ASAP7_75t_L)

=====================================================  ====================
Tree options                                            Latest branch at SS
=====================================================  ====================
groups of 32, ICGx4, BUFx12 and BUFx8                   457 ps
groups of 16, ICGx5, BUFx24, BUFx16f and BUFx12         406 ps
the same, repeaters every 60 um                         390 ps
the same, macro clusters of 10 within 40 um             312 ps
=====================================================  ====================

The groups of 32 behind an ICGx4 also gave 128 ps of clock slew at the
registers, against the 60 ps limit. The last row went into ``flow/cts.tcl``.

After the tree the branches are padded with BUFx4 towards 10 ps under the
latest branch. The branches that hold a register capturing a ``dg_`` or
``lk_`` input are padded 25 ps earlier. The port budgets count from the mean
register arrival with a hold budget of 0, so without that lead every bit of
the decode port needed hold buffers: the first full run (P5a) stopped hold
repair at its buffer limit with all of its worst endpoints on ``dg_uop``.

.. code-block:: text

   [INFO RSZ-0032] Inserted 7115 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Startpoint: dg_uop[324] (input port clocked by clk)
   Endpoint: u_fill_path.window.f1_uop[324]$_DFF_P_
                             -32.2   slack (VIOLATED)

P5b set the capture branches 40 ps early and freed the kit's delay cells
(HB1xp67 to HB4xp67) for hold repair alone. Hold was met, but the free
synchronizer registers ended 70 ps before the mean, and the SS skew was
98 ps. P5 lowered the lead to 25 ps and padded more finely.

=========================  ==========  ==========  ==========
Figure (placement RC)      P5a         P5b         P5
=========================  ==========  ==========  ==========
flops at SS                -           239-337 ps  269-337 ps
flops at FF                -           157-231 ps  178-231 ps
SRAM clock pins at SS      -           276-289 ps  276-289 ps
SS setup after repair      +29.6 ps    +27.3 ps    +12.3 ps
SS hold after repair       -21.0 ps    +15.9 ps    +15.5 ps
FF hold after repair       -32.2 ps    +10.1 ps    +10.1 ps
hold buffers               7,115       6,678       6,688
hold buffer area           6.5%        8.4%        8.4%
=========================  ==========  ==========  ==========

The shift pass then met hold in ``shift`` at both corners (FF +15.5 ps) with
8.25% of the cell area in hold buffers. Of the 1,804 hold endpoints at FF
before P5a's repair, 638 were scan inputs, 492 register data inputs and the
rest macro inputs. The chains were stitched by placement
before the tree and cross leaf groups. Stitching the chains again in the
order of the tree would save most of those buffers, and is not done.
