.. ============================================================================
.. clock_tree.rst    first clock tree and global route of the ucf block
.. ============================================================================

=================================
Clock tree and global route, P4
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
