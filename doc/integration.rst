.. ============================================================================
.. integration.rst    notes for integrating ucf into the core
.. ============================================================================

====================================
Boerne-UCF integration notes
====================================

1. Block
========

The block ``ucf`` is placed in the core's slot between decode and rename. It
is a 2:1 rectangle, long side east to west, whose size is fixed at RTL freeze
from the trial synthesis (Boerne-UCF design specification, section 9). Its
behaviour at the ports is defined in the Boerne-UCF interface specification.

Each interface leaves the block on one edge, as listed below.

=========  ====================================================  =====
Edge       Ports                                                 Pins
=========  ====================================================  =====
north      ``dg_*``, ``hint_*``, ``clk`` at the centre           548
west       ``lk_valid``, ``lk_addr``, ``lk_ready``               50
south      ``ln_*``, each chunk's bits below its data macros     409
east       APB with ``pclk`` and ``presetn``, ``scan_*``,        150
           ``rst_n``
=========  ====================================================  =====

2. Clocks
=========

The block takes the two clocks below. The modes are ``func`` and ``shift``.

==========  ==========  ==========  =========================================
Clock       ``func``    ``shift``   Source
==========  ==========  ==========  =========================================
``clk``     900 MHz     100 MHz     core spine, last buffer BUFx8_ASAP7_75t_L
``pclk``    100 MHz     100 MHz     APB, asynchronous to ``clk``
==========  ==========  ==========  =========================================

The ``clk`` insertion delay inside the block is at most 350 ps to every flop
and SRAM clock pin, so that the block matches decode and rename on the same
spine. Skew within ``clk`` is at most 80 ps. The clock report gives the
measured arrival at every port register and macro (section 7).

3. Resets
=========

Both resets are active low and asynchronous at the pins. Each passes a
three-flop synchronizer of its own clock, and the path from the pin to it is
constrained to 1.0 ns. Each resets its own domain alone, and the other domain
keeps working. The minimum lengths are listed below.

=============  =============  ==================  ============================
Reset          Domain         Minimum low time    Ready afterwards
=============  =============  ==================  ============================
``rst_n``      ``clk``        32 ``clk`` cycles   256 ``clk`` cycles of sweep
                              (35.6 ns)
``presetn``    ``pclk``       4 ``pclk`` cycles   at once
                              (40 ns)
=============  =============  ==================  ============================

Both clocks must run during either reset, because each reset clears a
handshake that crosses into the other clock. After ``rst_n`` the block sweeps
its tag arrays, and ``dg_ready`` and ``lk_ready`` rise 256 cycles after the
reset ends inside the block. A sweep started through the ``CTRL`` register
holds both ready signals low for 257 cycles. The decoders and the branch
predictor should wait on the ready signals rather than count cycles. The
exact timing is given in the Boerne-UCF interface specification, sections 9
and 10.

4. Port timing
==============

Every data port has a register next to it, so the budgets below are the
whole external path. They are counted from the mean clock arrival at the
registers. Every minimum delay is 0 ns.

=================================  =====  ==========  ==========  ======  =====
Ports                              Edge   Input       Output      Driver  Load
                                          delay       delay               (fF)
=================================  =====  ==========  ==========  ======  =====
``dg_valid``, ``dg_uop``,          north  420 ps                  BUFx4   4
``dg_slot_valid``, ``dg_addr``
``dg_ready``                       north              450 ps      BUFx4   4
``hint_*``                         north              450 ps      BUFx4   4
``lk_valid``, ``lk_addr``          west   555 ps                  BUFx4   4
``lk_ready``                       west               500 ps      BUFx4   4
``ln_*``                           south              500 ps      BUFx4   4
APB                                east   4 ns        4 ns        BUFx4   10
``scan_*``, ``rst_n``, every       east   4 ns        4 ns        BUFx4   10
port in ``shift``
=================================  =====  ==========  ==========  ======  =====

The driver cells are BUFx4_ASAP7_75t_L. ``dg_ready`` is timed as the hints
and ``lk_ready`` as the line, since each goes back to the unit that receives
those outputs.

5. Scan
=======

The block has 32 scan chains of at most about 320 flops each. Chains 0 to 30
are clocked by ``clk`` and chain 31 by ``pclk``. The scan ports are listed
below.

================  =====  ======  =============================================
Port              Dir    Width   Function
================  =====  ======  =============================================
``scan_en``       in     1       shift enable, also the clock gates' test
                                 enable
``scan_mode``     in     1       test mode, holds the reset synchronizers
                                 inactive
``scan_in``       in     32      chain inputs, bit k feeds chain k
``scan_out``      out    32      chain outputs, bit k ends chain k
================  =====  ======  =============================================

In ``func`` both ``scan_en`` and ``scan_mode`` must be 0. In ``shift`` both
are 1 and both clocks run at 100 MHz.

6. Power
========

The block's supply pins are the M9 straps of its M8 and M9 mesh, which are
fed from the core's grid. Signals stay on M1 to M7 inside the block, and M8
and M9 over it carry only the supply mesh. The static drop
limit inside the block is 3% per rail, measured from the M9 straps, so the
drop of the core's grid up to those straps must be budgeted separately.

The power figures are listed below. The macro figures are estimates taken
for the grid design.

===============================  ============================================
Item                             Power
===============================  ============================================
12 data macros (256x128)         36 mW, estimate
4 tag macros (256x64)            4 mW, estimate
6 fill queue macros (64x64)      6 mW, estimate
standard cells, full load        21.7 mW at TT, estimate (run P7)
standard cells, idle             2.9 mW at TT, estimate, limit 15% of full
                                 load (run P7)
===============================  ============================================

Idle means ``clk`` running with no decode groups and no lookups, as when the
core runs from its loop buffer or waits on memory.

7. Hand-off views
=================

The Makefile builds the views below from the final routed database.

====================  ========================================================
View                  Content
====================  ========================================================
GDS                   layout of the block
LEF                   outline, pins on their edges, obstructions on M1 to M7,
                      M9 supply straps
Liberty               timing model at SS and FF with the port budgets of
                      section 4
netlist               Verilog netlist with the scan chains stitched
SPEF                  parasitics of the routed block
SDC                   constraints for ``func`` and ``shift``
clock report          ``clk`` and ``pclk`` arrival at every port register and
                      every macro clock pin, at SS and FF
====================  ========================================================

``make views`` writes all but the clock report into ``build/ucf/views``.
``make clock_report`` writes the clock tables, one for each mode, corner and
clock, into ``build/ucf/reports``. Each timing model is written in a session
with its corner alone, and with the clock ports driven ideally.

8. Measured figures
===================

The figures below come from run P7 of the second full pass, on the
extracted final layout. Figures that rest on the SRAM models are estimates.

==========================  ========================  ==========================
Figure                      Target                    Measured
==========================  ========================  ==========================
outline                     2:1, 52% start            331.56 x 165.78 um, 52.1%
logic cells                 planned 50,000            45,013
insertion delay, ``clk``    at most 350 ps            247.0 to 291.4 ps at SS
skew, ``clk``               at most 80 ps             44.4 ps at SS
worst setup slack, SS       0 ps or more              met (func and shift)
worst hold slack            0 ps or more              func met; shift -10.0 ps
                                                      at SS, 2 endpoints
static IR drop              at most 3% per rail       2.20% on VDD, estimate
hold buffer area            under 10% of cells        8.56%
SLVT share                  at most 35% of cells      0%
idle standard-cell power    at most 15% of full load  13.15%
groups and lines per cycle  1.0 each                  1.0 each
==========================  ========================  ==========================
