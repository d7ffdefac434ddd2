.. ============================================================================
.. integration.rst    notes for integrating ucf into the core
.. ============================================================================

====================================
Boerne-UCF integration notes
====================================

1. Block
========

The block ``ucf`` is the micro-op cache and fusion fill unit of one core. It
takes decode groups on its north edge, returns fusion hints there, takes
fetch addresses on its west edge and returns cache lines to rename on its
south edge. Its APB registers and scan ports are on the east edge. Its
behaviour at the ports is defined in the Boerne-UCF interface specification
and its plan in the Boerne-UCF design specification.

The block is one flat ASAP7 layout with 22 SRAM macros, placed in the core's
slot between decode and rename. The figures below are those of release 1.4, run
R9: the RTL of commit 69fc47e, whose register block
holds a ``CTRL`` sweep command written while the previous request's
handshake is open, with the window depth W = 10, laid out from an empty
build folder with the flow of commit 61098ed. The figures of the sign-off
command come from the sign-off run S27 on the layout of R9, which passed.
R9 is release 1.3's flow with the ECO slew stage (Boerne-UCF design
specification, section 11), which puts the far loads of three data nets
behind new buffers, where release 1.3 mended one of them in metal
(run E5). Against release
1.2 (commit cbe34a9, run R4) the layout has spare cells (Boerne-UCF design
specification, section 16), a clock tree whose free registers hang on the
gate tree (section 11), and a new placement, so the clock figures and port
budgets below differ from release 1.2's. Each table names the run and the
script that wrote it, and the tables are written again on every run that is
handed off. The outline, the pins and the straps are those of run P9, flow
commit 4a0257b: from flow commit 1be6404 the core keeps release 1.0's 601
rows, and from 05cb06b every signal pin is placed where release 1.0's
abstract has it, so the LEF's PIN sections of R9 equal those of release 1.0
(``make pins-r1``).

The outline of run P9 (flow commit 4a0257b) is given below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
outline                     333.18 um (east to west) by 166.59 um
die area                    55,504 um2
standard-cell rows          2.16 um inside the outline on every side
signal layers               M1 to M7
supply layers               M8 and M9
==========================  ==========================================

2. Pins
=======

Every signal pin lies on the outline. Pins on the north and south edges are
on M5 and pins on the west and east edges on M4. A signal pin is 0.024 um
wide and reaches 0.084 um into the block. The pins stand on the 0.048 um
tracks of their layer, at least two tracks apart, and at least 2.16 um from
each corner. ``clk`` is a wider pin (0.072 by 0.576 um on M5) at the centre
of the north edge. Positions along an edge are measured from the south-west
corner of the outline, as x on the north and south edges and as y on the
west and east edges.

The table gives the pins of each edge in run P9 (flow commit 4a0257b).

=====  =====  ====  ================  ===========
Edge   Layer  Pins  Span (um)         Least pitch
=====  =====  ====  ================  ===========
north  M5     548   102.59 to 299.48  0.096 um
west   M4     50    88.48 to 118.33   0.096 um
south  M5     409   84.54 to 297.28   0.096 um
east   M4     150   2.17 to 133.12    0.096 um
=====  =====  ====  ================  ===========

Release 1.0's pin placer put each bit beside the logic that it reaches, and
later layouts keep those places, so no bus is in bit order within its
span, and the abstract gives the place of every pin.
The table gives the span of each port and bus in run P9 (flow commit
4a0257b).

=====  ========================================  ================
Edge   Ports                                     Span (um)
=====  ========================================  ================
north  ``hint_block[41:0]``                      102.59 to 144.25
north  ``dg_addr[47:0]``                         106.04 to 239.68
north  ``clk``                                   166.57
north  ``dg_ready``, ``dg_valid``,               229.60 to 234.01
       ``hint_valid``
north  ``dg_uop[383:0]``                         230.84 to 299.48
north  ``dg_slot_valid[5:0]``                    231.04 to 235.64
north  ``hint_bits[63:0]``                       245.92 to 269.63
west   ``lk_addr[47:0]``                         88.48 to 109.21
west   ``lk_valid``, ``lk_ready``                118.04 to 118.33
south  ``ln_uops[127:0]``, below chunk 0         84.54 to 98.17
south  ``ln_valid``                              116.99
south  ``ln_entry[5:0]``, ``ln_exit[7:0]``,      181.98 to 197.44
       ``ln_slot_valid[5:0]``, ``ln_len[2:0]``
south  ``ln_uops[255:128]``, below chunk 1       182.27 to 197.15
south  ``ln_hit``                                216.16
south  ``ln_uops[383:256]``, below chunk 2       283.93 to 297.28
east   ``paddr[11:0]``, ``pwdata[31:0]``         2.17 to 106.62
east   ``scan_in[31:0]``                         4.96 to 7.93
east   ``prdata[31:0]``, ``pslverr``             55.74 to 101.82
east   ``pclk``                                  59.77
east   ``psel``, ``pwrite``, ``penable``,        91.36 to 92.70
       ``pready``, ``presetn``
east   ``scan_en``                               105.76
east   ``rst_n``                                 116.89
east   ``scan_mode``                             130.04
east   ``scan_out[31:0]``                        130.14 to 133.12
=====  ========================================  ================

3. Supply
=========

The block's supply pins are the straps of its M8 and M9 mesh. The core's grid
lands on the M9 straps, which run north to south across the block. Each core
M9 strap over the block must lie on a block strap of its own net and continue
it beyond the outline. The M8 straps run east to west under them and end
inside the outline. The table gives the straps of run P9 (flow commit
4a0257b), with the position of each strap's west or south edge.

====  =====  ===========  =====  =====  ==================  ================
Net   Layer  Direction    Width  Pitch  Positions (um)      Extent (um)
====  =====  ===========  =====  =====  ==================  ================
VDD   M9     north-south  1.6    21.6   x = 8.56 + 21.6 k,  y 2.151 to
                                        k = 0 to 14         164.439
VSS   M9     north-south  1.6    21.6   x = 5.36 + 21.6 k,  y 2.151 to
                                        k = 0 to 15         164.439
VDD   M8     east-west    1.6    21.6   y = 8.56 + 21.6 k,  x 4.976 to
                                        k = 0 to 7          329.52
VSS   M8     east-west    1.6    21.6   y = 5.36 + 21.6 k,  x 3.888 to
                                        k = 0 to 7          330.96
====  =====  ===========  =====  =====  ==================  ================

The static drop limit of 3% per rail (21 mV of the 0.7 V supply that the
static analysis uses) covers the core's grid
and the block together, since their drops add. The block's own drop,
measured from its M9 straps with every strap as a source, is at most 2.20%
on either rail (run R9, flow commit 61098ed, sign-off run S27, estimate). The
block therefore takes 2.2% of the limit, and the core's grid must bring each
rail to the M9 straps within 0.8% (5.6 mV).

The power figures are listed below. The macro figures are the estimates that
the grid was designed for.

===============================  ============================================
Item                             Power
===============================  ============================================
12 data macros (256x128)         36 mW, estimate
4 tag macros (256x64)            4 mW, estimate
6 fill queue macros (64x64)      6 mW, estimate
standard cells, full load        25.3 mW at TT, estimate on extracted
                                 parasitics (run R9, flow commit 61098ed)
standard cells, idle             3.5 mW at TT, estimate on extracted
                                 parasitics (run R9, flow commit 61098ed)
===============================  ============================================

Idle means ``clk`` running with no decode groups and no lookups, as when the
core runs from its loop buffer or waits on memory. In run R9 (flow commit
61098ed) the idle power of the standard cells is 13.64% of their full-load
power on the final layout's extraction, within the specification's limit of
15%. The full-load figure, 25.3332 mW, misses the goal of below 24.0068 mW,
release 1.0's figure on placement parasitics.

4. Keep-outs
============

The abstract obstructs M1 to M7 over the whole outline, so no core cell or
wire may enter the block on those layers. The core reaches the signal pins
from outside the outline, on M5 across the north and south edges and on M4
across the west and east edges. On M8 and M9 the block holds only its supply
straps, and a core wire may cross the block there only as a supply strap
that lies on a block strap of its own net. The block's cells and straps stay
inside the outline.

5. Clocks
=========

The block takes the two clocks below. The modes are ``func`` and ``shift``.

==========  ==========  ==========  =========================================
Clock       ``func``    ``shift``   Source
==========  ==========  ==========  =========================================
``clk``     900 MHz     100 MHz     core spine, last buffer BUFx8_ASAP7_75t_L
``pclk``    100 MHz     100 MHz     APB, asynchronous to ``clk``
==========  ==========  ==========  =========================================

The insertion delay of ``clk`` inside the block is at most 350 ps to every
register and SRAM clock pin, so that the block matches decode and rename on
the same spine, and its skew is at most 80 ps. ``make clock_report`` measures
the arrival of the rising edge at every register and SRAM clock pin, from the
clock source, with the spine's last buffer driving the clock port as in the
block's constraints, and takes the late arrival with the 5% derate. It times
every register in both modes, the registers behind clock gates included.
Its tables follow, written by ``flow/clock_table.py``.

The table gives the late arrival of the rising clock edge at every register
and SRAM clock pin (the sinks), the skew between them and the largest slew at
any pin of the tree, in ps, from ``make clock_report`` on run R9, flow commit
61098ed.

=====  ========  ======  =====  =====  =====  =====  ====  ====
Mode   Clock     Corner  Sinks  Min    Mean   Max    Skew  Slew
=====  ========  ======  =====  =====  =====  =====  ====  ====
func   ``clk``   SS      9,244  266.7  296.6  318.4  51.7  52.4
func   ``clk``   FF      9,244  170.9  191.8  209.9  39.0  43.7
func   ``pclk``  SS      84     72.2   84.2   91.2   19.0  48.5
func   ``pclk``  FF      84     46.3   58.5   65.5   19.2  49.3
shift  ``clk``   SS      9,244  266.7  296.6  318.4  51.7  52.4
shift  ``clk``   FF      9,244  170.9  191.8  209.9  39.0  43.7
shift  ``pclk``  SS      84     72.2   84.2   91.2   19.0  48.5
shift  ``pclk``  FF      84     46.3   58.5   65.5   19.2  49.3
=====  ========  ======  =====  =====  =====  =====  ====  ====

The report checks the slew at every pin of the clock tree against 60 ps, and
counts a failure for each pin and corner over it. In run R9 no pin is over
the limit in either mode. The largest slew at any pin of the tree is 52.4 ps
at SS, and the largest at a register or SRAM clock pin is 42.7 ps at SS, at
a fill queue macro (``u_fill_queue.g_slot[2].u_column.u_macro/wclk``).

The table gives the failures of the report by kind, from ``make clock_report``
on run R9, flow commit 61098ed.

=========  ====  =====
Failure    func  shift
=========  ====  =====
arrival    0     0
latency    0     0
skew       0     0
slew       0     0
structure  0     0
=========  ====  =====

The table gives the arrival at the port registers of each interface in ps, the
same in func and shift, from ``make clock_report`` on run R9, flow commit
61098ed.

===============  ========  =========  ======  =======  ======  ======  =======  ======
Interface        Clock     Registers  SS min  SS mean  SS max  FF min  FF mean  FF max
===============  ========  =========  ======  =======  ======  ======  =======  ======
``dg_*`` inputs  ``clk``   439        266.7   284.0    295.0   170.9   185.3    195.0
``dg_ready``     ``clk``   1          291.3   291.3    291.3   189.9   189.9    189.9
``hint_*``       ``clk``   107        282.9   295.7    305.6   183.4   190.9    197.1
``lk_*`` inputs  ``clk``   49         270.6   283.8    290.4   175.3   181.9    187.6
``lk_ready``     ``clk``   1          291.3   291.3    291.3   189.9   189.9    189.9
``ln_*``         ``clk``   409        283.7   297.9    307.5   182.9   192.2    199.3
APB              ``pclk``  52         72.2    82.7     90.7    46.3    56.9     65.0
``scan_*``       ``clk``   62         268.9   295.4    316.9   172.3   191.3    207.7
``scan_*``       ``pclk``  2          74.4    82.8     91.2    48.6    57.1     65.5
===============  ========  =========  ======  =======  ======  ======  =======  ======

The table gives the arrival at every SRAM clock pin in ps, the same in func
and shift, from ``make clock_report`` on run R9, flow commit 61098ed.

===================================================  ====  =====  =====
Instance                                             Pin   SS     FF
===================================================  ====  =====  =====
``u_data_array.g_way[0].g_chunk[0].u_data.u_macro``  clk   295.3  194.7
``u_data_array.g_way[0].g_chunk[1].u_data.u_macro``  clk   309.3  198.9
``u_data_array.g_way[0].g_chunk[2].u_data.u_macro``  clk   305.2  194.2
``u_data_array.g_way[1].g_chunk[0].u_data.u_macro``  clk   311.2  201.2
``u_data_array.g_way[1].g_chunk[1].u_data.u_macro``  clk   308.9  199.7
``u_data_array.g_way[1].g_chunk[2].u_data.u_macro``  clk   297.2  189.5
``u_data_array.g_way[2].g_chunk[0].u_data.u_macro``  clk   304.2  194.3
``u_data_array.g_way[2].g_chunk[1].u_data.u_macro``  clk   312.1  199.7
``u_data_array.g_way[2].g_chunk[2].u_data.u_macro``  clk   302.0  194.3
``u_data_array.g_way[3].g_chunk[0].u_data.u_macro``  clk   303.4  194.2
``u_data_array.g_way[3].g_chunk[1].u_data.u_macro``  clk   294.7  188.8
``u_data_array.g_way[3].g_chunk[2].u_data.u_macro``  clk   306.7  199.0
``u_fill_queue.g_slot[0].u_column.u_macro``          rclk  287.8  182.7
``u_fill_queue.g_slot[0].u_column.u_macro``          wclk  287.9  182.8
``u_fill_queue.g_slot[1].u_column.u_macro``          rclk  288.5  184.4
``u_fill_queue.g_slot[1].u_column.u_macro``          wclk  289.4  185.2
``u_fill_queue.g_slot[2].u_column.u_macro``          rclk  312.9  198.2
``u_fill_queue.g_slot[2].u_column.u_macro``          wclk  313.8  199.1
``u_fill_queue.g_slot[3].u_column.u_macro``          rclk  294.3  187.7
``u_fill_queue.g_slot[3].u_column.u_macro``          wclk  294.9  188.2
``u_fill_queue.g_slot[4].u_column.u_macro``          rclk  294.8  188.6
``u_fill_queue.g_slot[4].u_column.u_macro``          wclk  295.8  189.4
``u_fill_queue.g_slot[5].u_column.u_macro``          rclk  293.4  192.3
``u_fill_queue.g_slot[5].u_column.u_macro``          wclk  294.3  193.2
``u_tag_array.g_way[0].u_tag.u_macro``               clk   292.8  190.7
``u_tag_array.g_way[1].u_tag.u_macro``               clk   287.0  186.4
``u_tag_array.g_way[2].u_tag.u_macro``               clk   299.8  197.1
``u_tag_array.g_way[3].u_tag.u_macro``               clk   285.5  186.9
===================================================  ====  =====  =====

The timing models count from the clock port instead, driven ideally and
without derate. In them the mean arrival of the rising edge at the
registers is 262.6 ps for ``clk`` and 70.3 ps for ``pclk`` at SS, and
173.5 ps and 50.5 ps at FF (run R9, flow commit 61098ed), as each model's
opening comment gives; section 8 counts from it.

6. Resets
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
reset ends inside the block. The decoders and the branch predictor should
wait on the ready signals rather than count cycles. The exact timing is given
in the Boerne-UCF interface specification, sections 9 and 10.

7. Scan
=======

The block has 32 scan chains of at most 320 flops each. Chains 0 to 30 are
clocked by ``clk`` and chain 31 by ``pclk``. In run R9 ``clk`` chains 0
to 29 hold 294 flops each, chain 30 holds 282 and chain 31 holds 75, so a full load or unload
takes 294 shift cycles; the chains follow the clock tree's order (Boerne-UCF
design specification, section 8). The scan ports are listed below.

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
are 1 and both clocks run at 100 MHz. The block's constraints hold both
constant in each mode, and the core must do the same: ``scan_en`` reaches
every flop and clock gate through a buffer tree, and the timing models give
it up to 2,128.8 ps of setup to ``clk`` at SS (run R9, flow commit 61098ed),
which no mode times.

8. Port timing
==============

8.1 Budgets
-----------

Every data port has a register next to it, so the budgets below are the whole
external path. They are counted from the mean clock arrival at the registers.
Every minimum delay is 0 ns.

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
``scan_in``, ``scan_out``, every   east   4 ns        4 ns        BUFx4   10
port in ``shift``
=================================  =====  ==========  ==========  ======  =====

The driver cells are BUFx4_ASAP7_75t_L. ``dg_ready`` is timed as the hints
and ``lk_ready`` as the line, since each goes back to the unit that receives
those outputs.

8.2 Timing model margins
------------------------

The timing models count every arc from the clock port, so the budgets of
section 8.1 are restated against the clock port as the Boerne-UCF design
specification, section 12.4, derives them. The model's arcs are nominal,
without the 5% OCV derate and without the clock uncertainty, which the
core's own timing applies. Clock-to-output is read at the load of section
8.1. The table is written by ``flow/port_budgets.py`` (``make
port_budgets``).

The table gives the worst arc of each interface in the timing models of run
R9, flow commit 61098ed, the budget that it must fit and the margin, in ps.
The budgets count from the clock port, with the mean arrival at the registers
that the models give (262.6 ps for clk and 70.3 ps for pclk at SS and 173.5 ps
for clk and 50.5 ps for pclk at FF).

===============  ===============  =====  =====  ======  ======  =====  ======  ======
Interface        Check            Ports  SS     SS      SS      FF     FF      FF
                                         model  budget  margin  model  budget  margin
===============  ===============  =====  =====  ======  ======  =====  ======  ======
``dg_*`` inputs  setup            439    75.5   393.4   317.9   14.4   482.5   468.1
``dg_*`` inputs  hold             439    173.6  252.6   78.9    128.3  163.5   35.3
``dg_ready``     clock to output  1      468.8  888.5   419.8   282.0  799.5   517.6
``hint_*``       clock to output  107    419.8  888.5   468.8   254.1  799.5   545.5
``lk_*`` inputs  setup            49     -76.0  258.4   334.4   -66.6  347.5   414.1
``lk_*`` inputs  hold             49     208.2  252.6   44.3    138.7  163.5   24.9
``lk_ready``     clock to output  1      592.0  838.5   246.6   352.6  749.5   396.9
``ln_*``         clock to output  409    594.6  838.5   244.0   371.5  749.5   378.0
APB              setup            18     71.8   5894.7  5822.9  19.5   5914.5  5895.0
APB              hold             18     -2.7   60.3    63.1    17.9   40.5    22.6
APB              clock to output  34     220.0  6035.3  5815.3  128.5  6015.5  5887.0
``scan_*``       setup            32     -12.2  5702.4  5714.6  11.1   5791.5  5780.4
``scan_*``       hold             32     210.0  252.6   42.6    133.0  163.5   30.6
``scan_*``       clock to output  32     612.5  6227.6  5615.1  383.6  6138.5  5755.0
===============  ===============  =====  =====  ======  ======  =====  ======  ======

Every arc of every port fits its budget at both corners.

The sign-off command times the same ports on the block itself, with 5% OCV
and the drivers of section 8.1, and every port meets its budget there at
every corner, the scan ports in ``shift`` included (run R9, flow commit
61098ed, sign-off run S27). The smallest hold margin of the layout at FF
is 3.4 ps, so every port path has at least that much; the models'
nominal margins above have neither the derate nor the uncertainty.

9. Hand-off views
=================

``make views`` writes the views below from the final routed database into
``build/ucf/views``, and names the run in them (``RUN`` and ``FLOW_COMMIT``
on the make command line).

====================  ======================  ================================
View                  Files                   Content
====================  ======================  ================================
GDS                   ``ucf.gds``             final layout in the platform's
                                              layer map, every cell kept as an
                                              instance, with empty SRAM cells,
                                              since the macros have no layout
LEF                   ``ucf.lef``             outline, every pin on its edge
                                              with its layer, obstructions on
                                              M1 to M7, the M8 and M9 supply
                                              straps as pins
Liberty               ``ucf_ss.lib``,         timing model at SS and at FF,
                      ``ucf_ff.lib``          each written in a session with
                                              its corner alone
netlist               ``ucf.v``               Verilog with the scan chains
                                              stitched, without fill and tap
                                              cells
SPEF                  ``ucf_ss.spef``,        one extraction of the final
                      ``ucf_ff.spef``         layout for both, since ASAP7 has
                                              one set of extraction rules
SDC                   ``ucf_func.sdc``,       constraints of each mode, with
                      ``ucf_shift.sdc``       the files that they source
spare table           ``ucf_spares.csv``      every spare cell with its
                                              master, cluster, place, clock
                                              and state
====================  ======================  ================================

The constraints take the mean clock arrival from the sign-off command's
``sdc.tcl``, which they source from its installed place, and they source
each other by their paths under ``constraints``.

The timing models drive every port ideally, so that no driving cell is
counted into their arcs. They carry the arcs of the scan chain ends, which
``func`` holds false. Each opens with a comment that names its generator
(``flow/views.tcl``), the run, and the mean clock arrival at the registers
from which section 8.2 counts. The abstract opens with the same comment.

The LEF, the two Liberty files and the spare table now under ``views/``
are run R9's (flow commit 61098ed). Release 1.3's views, run R8's
(flow commit 06d4189, written before its metal-only change E5), are
committed at commit af5e408. The LEF and
the two Liberty files of release 1.2 (run R4, flow commit dd5d957) are
committed under ``views/`` at commit cbe34a9, and those of release 1.1 (run
R3, flow commit 877f2a7) at commit b30e1be.
Every whole sign-off run requires them to equal the ones that ``make views``
has just built, so they are copied from ``build/ucf/views`` and committed
with each run that is handed off.

The spare table is written by ``flow/spare_table.tcl`` from the final
database. It has one line for each spare cell, with the columns below, and
opens with a comment that names its generator and the run. A metal-only
change (Boerne-UCF design specification, section 16) takes its spares from
it, and the table of the changed layout marks them taken.

================  ============================================================
Column            Content
================  ============================================================
``instance``      instance name, ``spare_CLUSTER_KIND_N``
``master``        library cell
``cluster``       cluster name, ``c00`` upward
``x_um``          lower left corner, in um from the die origin
``y_um``
``orient``        orientation of the row
``clock``         for a flop, the clock port that its clock pin traces back to
``clock_driver``  for a flop, the cell that drives its clock pin: a leaf clock
                  gate, whose enable then clocks it, or a leaf buffer of the
                  free tree
``state``         ``free`` while every input but the clock is on the
                  cluster's tie net and no output drives a net, else
                  ``taken``
================  ============================================================

``make clock_report`` writes the clock report into ``build/ucf/reports``:
the arrival and slew at every sink for each mode, corner and clock
(``clock.MODE.CORNER.CLOCK.tsv``), the summary of each mode
(``clock_summary.MODE.tsv``) and the tables of section 5
(``clock_tables.rst``). ``make port_budgets`` writes the table of section 8.2
into ``build/ucf/views/port_budgets.rst``.

10. Estimates
=============

The SRAM macros have abstract, typical-only models, with 218 ps
clock-to-output, 50 ps setup and hold, and a 10% derate in the block's
constraints. Every figure that rests on them is an estimate: the timing of
paths into and out of the macros, the arrival at the SRAM clock pins, which
takes the macros' clock pin capacitance from those models, the macro power,
and the static drop, which rests on that power. The standard-cell power
figures are estimates at TT. The port budgets and the model's margins rest
on no macro path, since every port has a register next to it.
