.. ============================================================================
.. first_pass.rst    first routed pass and whole sign-off run, P5
.. ============================================================================

==================================
First full pass, P5
==================================

1. Run
======

P5 is the first run of the block to GDS. It took the RTL of commit 44331bb
(RTL freeze), the placement of the placement record (P5), the clock tree and
global route of the clock tree record (flow of commit a774bff), a detailed
route, the ECO stage, fill, GDS and the whole sign-off command. The stages
after global route ran with the flow that the commit of this record holds.
The run table (``runs/README.rst``) has its rows.

The detailed route converged in eight iterations to no violation, from
22,710 after the first.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22710.
   [INFO DRT-0199]   Number of violations = 4141.
   [INFO DRT-0199]   Number of violations = 3336.
   [INFO DRT-0199]   Number of violations = 0.
   detail_route violations: 0

2. Results
==========

The table gives the sign-off command's worst slack for each mode and corner
(``runs/signoff.csv``), on the extracted layout with the committed
constraints. Paths through the SRAM macros rest on their typical-only views
and are estimates.

=====  ======  ==============================  ==============================
Mode   Corner  Setup                           Hold
=====  ======  ==============================  ==============================
func   SS      -8.1 ps, 11 endpoints, -58 ps   -1.4 ps, 3 endpoints, -2 ps
func   TT      met                             met
func   FF      met                             -31.9 ps, 297 endpoints, -2.36 ns
shift  SS      met                             -8.4 ps, 5 endpoints, -13 ps
shift  TT      met                             -12.1 ps, 2 endpoints, -12 ps
shift  FF      met                             -31.9 ps, 300 endpoints, -2.38 ns
=====  ======  ==============================  ==============================

The other figures of the pass are listed below. The clock figures come from
``flow/clock_report.tcl`` on the final layout, the area from the finish
stage.

==============================  ==========================================
Figure                          P5
==============================  ==========================================
global route overflow           0 (15.4% of resources, 636 mm)
detailed route violations       0
standard cells                  45,013 (sign-off count), 29,624 um2 with
                                macros
hold buffers                    8.61% of standard-cell area
clk latency, func, SS           253.8 to 315.4 ps, skew 61.6 ps
clk latency, func, FF           168.2 to 226.4 ps, skew 58.1 ps
SRAM clock pins, SS             mean 280.6 ps, 15.3 ps before the flops'
pclk latency, SS                78.8 to 90.4 ps
clock slew                      up to 366 ps at SS, over the 60 ps limit
==============================  ==========================================

.. image:: images/layout_p5.png

3. Misses
=========

Hold at FF. The worst endpoints are data macro inputs driven by a flop
through little logic, staging data and the lookup address.

.. code-block:: text

   fail hold/func/FF: -0.031866 ns (at least 0),
     u_fill_queue.b_data[89]$_DFFE_PP_/QN to
     u_data_array.g_way[3].g_chunk[0].u_data.u_macro/wd_in[89];
     297 of 21218 endpoints miss, by 2.356 ns in all

The tree stage met hold on placement parasitics (FF +10.1 ps), and the
extracted layout lost 41 ps on these inputs. The ECO stage found 210 such
endpoints and inserted 108 hold buffers, but its incremental detailed route
took up every net again (922,807 violations at 30% of the first iteration,
against 22,710 for the whole first route) and was stopped. Its repair now runs
only with ``UCF_ECO_REPAIR=1``, and the pass keeps the routed database. The
delay cells on flop-driven macro inputs that the plan asks for are left to
hold repair, which sizes them on placement parasitics. They need a margin of
about 40 ps there, or a hold repair on extracted parasitics that routes in
place.

Setup at SS. The enables of the 294 leaf gates of the fill queue share one
net, which repair built as a chain of eight BUFx16f across the die. The
reset synchronizer's output reaches the far gates 8 ps late.

.. code-block:: text

   Startpoint: u_clk_reset_sync.stage[2]$_DFF_P_
   Endpoint: u_queue_gate_u_gate_clone_94
     14   28.1   0.0221   0.0290   0.7443 v wire10549/Y (BUFx16f_ASAP7_75t_L)
     26   30.8   0.0280   0.0499   1.2146 v load_slew10536/Y (BUFx16f_ASAP7_75t_L)
                          0.0272   1.2419 v u_queue_gate_u_gate_clone_94/ENA (ICGx5_ASAP7_75t_L)

A buffer tree per gate region, built with the leaf gates, would take the
chain off.

Clock slew. The sign-off command reads 197.6 ps at TT on
``u_lookup.l1_addr[39]`` (116 of 9,151 clock pins over 60 ps), and its
electrical check 29 pins over the 320 ps Liberty limit, the worst at the
input of an SRAM clock section buffer (366 ps at SS). The lookup's L1
register is clocked without a gate, and the tree builder put it on a leaf
buffer of the free registers that drives 18 pins spread over the die. The
wire to ``u_lookup.l1_addr[39]`` alone has 65.5 ps of delay.

.. code-block:: text

    18   35.7   14.3   28.7  220.7 ^ clkbuf_3_1__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
                198.0   65.5  286.3 ^ u_lookup.l1_addr[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The free registers need leaf buffers of their own, grouped by position as
the leaf gates are. The SRAM branch is built by script from a root at the
``clk`` pin to one buffer for each band section, with no repeater on wires
of up to 150 um.

Static IR drop. VDD drops 3.0077% (21.1 mV) at a fill queue macro, against
3%, from the M9 pins, with the macro power of the limits (an estimate).

.. code-block:: text

   fail drop/VDD: 3.0077 % (at most 3), 21.1 mV at u_fill_queue.g_slot[3].u_column.u_macro (266.268, 108.96)

Idle power. ``make check-power`` on the final layout reads idle
standard-cell power at 18.73% of full load (4.30 mW against 22.93 mW, TT,
estimate), over the 15% limit, where the placed design of P3 read 7.07%.
With the gates at the leaves the whole tree down to the 565 leaf gates runs
while the block is idle, and the clock network takes 4.10 mW of the 4.30 mW.
A gate per unit at the root of the tree, ahead of its leaf gates, would stop
that part of the tree again.

.. code-block:: text

   standard cells, full load     22.9313 mW  (macros by Liberty 70.6306 mW, not counted)
   standard cells, idle           4.2955 mW  (macros by Liberty 70.6306 mW, not counted)
   FAIL  idle standard-cell power is 18.73 % of full load, more than 15.0 %

The other own checks pass on the final layout of S1, whose cells and
routing the later runs share: scan shift through all 32
chains (9,151 flops), hold buffers 8.61% and SLVT 0% of the cells, and the
floorplan check. The clock report fails on slew alone: latency and skew are
within their limits in both modes and at both corners.

4. Sign-off runs
================

The whole command ran three times on P5. The first (S1) read a final
database that the ECO stage had written after extraction, which drops the
router's patches. The router's check then found 7,192 corner spacing
markers, the deck 28,108 V1 enclosure markers on M2 in its 116 windows, and
the layout check 8 M2 shapes of the database missing from the GDS. The ECO
stage now keeps the routed database by copy, and the second run (S2) passed
routing, drc and lvs on the same routing. S1 also failed crossings on a
``shift`` entry for the reset pins that matched nothing, since the command
does not search ``shift``, and the entry was removed. S2 failed only on the
IR drop, which the pending list then lacked, and on the pending row of lvs,
which no longer failed. The third run (S3) was made with the list corrected
and is the one in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN ucf (not signed off): 24 passed; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======  ======  ======  ===============================
Check          S1      S2      S3      Note
=============  ======  ======  ======  ===============================
routing        FAIL    PASS    PASS    patches kept
drc            FAIL    PASS    PASS    116 of 578 windows
lvs            FAIL    FAIL    PASS    stale pending row in S2
crossings      FAIL    PASS    PASS    entry removed
ir             FAIL    FAIL    open    3.0077% against 3%
slack          open    open    open    pending
clocks         open    open    open    pending
electrical     FAIL    open    open    pending
=============  ======  ======  ======  ===============================

Every other check passed in all three runs, among them equiv, rtl, structure,
gatesim on the final netlist, power, grid, macros, corners, sdc, constrained,
exceptions, mutants and coverage.

5. Not done
===========

The ECO repair on the routed database does not converge. The scan chains
are not stitched again in the order of the tree, which leaves about 640 of
the hold endpoints before repair on scan inputs. No repair was run after the
detailed route for clock slew.
