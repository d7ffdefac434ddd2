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
slot between decode and rename. The figures below are those of release 1.2
(commit cbe34a9). They come from its release run R4, whose RTL has the window
depth W = 10 and whose layout was built from an empty build folder with the
flow of commit dd5d957. The figures of the sign-off command come from the
sign-off run S17 on the layout of R4. Release 1.2 differs from release 1.1
(commit b30e1be, run R3) in two stages of the flow. Scan links and chain
tails longer than 20 um get a buffer at their launching flop, and the ECO
extracts its repaired layout and repairs it once more (Boerne-UCF design
specification, sections 8 and 11). The clock figures and port budgets below
therefore differ from those of release 1.1. Each table names the run and the
script that wrote it, and the tables are written again on every run that is
handed off. The outline, the pins and the straps are those of run P9, flow
commit 4a0257b. P10, R1, R2 and R4 ran the same stages up to detailed
placement and gave the same database, and the LEF's PIN sections of R4 equal
those of release 1.0 (``make pins-r1``).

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

The pin placer put each bit beside the logic that it reaches, so no bus is
in bit order within its span, and the abstract gives the place of every pin.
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
measured from its M9 straps with every strap as a source, is 2.20% on VDD and
2.15% on VSS (run R4, flow commit dd5d957, sign-off run S17, estimate). The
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
standard cells, full load        23.7 mW at TT, estimate on placement
                                 parasitics (run R4, flow commit dd5d957)
standard cells, idle             3.1 mW at TT, estimate on placement
                                 parasitics (run R4, flow commit dd5d957)
===============================  ============================================

Idle means ``clk`` running with no decode groups and no lookups, as when the
core runs from its loop buffer or waits on memory. In run R4 (flow commit
dd5d957) the idle power of the standard cells is 13.14% of their full-load
power on placement parasitics, within the specification's limit of 15%.
The power check reads the extraction of a routed layout from flow commit
3ed2e5c, and no final layout has been measured with it. On the detailed
route of run R5 (flow commit 2515932), whose clock tree is padded to
late branches, it reads 15.51%, over the limit.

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
any pin of the tree, in ps, from ``make clock_report`` on run R4, flow commit
dd5d957.

=====  ========  ======  =====  =====  =====  =====  ====  ====
Mode   Clock     Corner  Sinks  Min    Mean   Max    Skew  Slew
=====  ========  ======  =====  =====  =====  =====  ====  ====
func   ``clk``   SS      9,146  281.7  311.6  332.4  50.7  54.1
func   ``clk``   FF      9,146  178.3  200.8  218.5  40.2  47.0
func   ``pclk``  SS      76     73.0   75.2   77.5   4.5   28.1
func   ``pclk``  FF      76     46.5   49.0   51.4   4.9   22.9
shift  ``clk``   SS      9,146  281.7  311.6  332.4  50.7  54.1
shift  ``clk``   FF      9,146  178.3  200.8  218.5  40.2  47.0
shift  ``pclk``  SS      76     73.0   75.2   77.5   4.5   28.1
shift  ``pclk``  FF      76     46.5   49.0   51.4   4.9   22.9
=====  ========  ======  =====  =====  =====  =====  ====  ====

The report checks the slew at every pin of the clock tree against 60 ps, and
counts a failure for each pin and corner over it. In run R4 no pin is over
the limit in either mode. The largest slew is 54.1 ps at SS, at the output
of the buffer that drives the clock pins of a fill queue macro
(``clkbuf_u_fill_queue_g_slot_4__u_column_u_macro/Y``), and the largest at a
register or SRAM clock pin is 49.2 ps at SS, at that macro
(``u_fill_queue.g_slot[4].u_column.u_macro/wclk``).

The table gives the failures of the report by kind, from ``make clock_report``
on run R4, flow commit dd5d957.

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
same in func and shift, from ``make clock_report`` on run R4, flow commit
dd5d957.

===============  ========  =========  ======  =======  ======  ======  =======  ======
Interface        Clock     Registers  SS min  SS mean  SS max  FF min  FF mean  FF max
===============  ========  =========  ======  =======  ======  ======  =======  ======
``dg_*`` inputs  ``clk``   439        285.5   293.7    300.2   178.3   192.0    199.1
``dg_ready``     ``clk``   1          304.5   304.5    304.5   188.4   188.4    188.4
``hint_*``       ``clk``   107        304.0   311.1    324.5   197.2   201.9    209.7
``lk_*`` inputs  ``clk``   49         281.7   302.0    325.0   182.1   196.2    211.8
``lk_ready``     ``clk``   1          304.5   304.5    304.5   188.4   188.4    188.4
``ln_*``         ``clk``   409        299.6   315.3    329.1   191.7   205.0    218.5
APB              ``pclk``  52         73.0    74.8     77.4    46.5    48.6     51.3
``scan_*``       ``clk``   62         282.1   310.4    330.1   178.3   200.1    217.4
``scan_*``       ``pclk``  2          74.3    75.6     76.8    47.8    49.3     50.8
===============  ========  =========  ======  =======  ======  ======  =======  ======

The table gives the arrival at every SRAM clock pin in ps, the same in func
and shift, from ``make clock_report`` on run R4, flow commit dd5d957.

===================================================  ====  =====  =====
Instance                                             Pin   SS     FF
===================================================  ====  =====  =====
``u_data_array.g_way[0].g_chunk[0].u_data.u_macro``  clk   295.0  189.1
``u_data_array.g_way[0].g_chunk[1].u_data.u_macro``  clk   299.2  191.3
``u_data_array.g_way[0].g_chunk[2].u_data.u_macro``  clk   317.3  198.0
``u_data_array.g_way[1].g_chunk[0].u_data.u_macro``  clk   294.8  188.5
``u_data_array.g_way[1].g_chunk[1].u_data.u_macro``  clk   318.0  202.4
``u_data_array.g_way[1].g_chunk[2].u_data.u_macro``  clk   313.2  198.8
``u_data_array.g_way[2].g_chunk[0].u_data.u_macro``  clk   313.8  198.2
``u_data_array.g_way[2].g_chunk[1].u_data.u_macro``  clk   308.6  193.2
``u_data_array.g_way[2].g_chunk[2].u_data.u_macro``  clk   311.4  196.9
``u_data_array.g_way[3].g_chunk[0].u_data.u_macro``  clk   317.4  201.5
``u_data_array.g_way[3].g_chunk[1].u_data.u_macro``  clk   303.7  191.4
``u_data_array.g_way[3].g_chunk[2].u_data.u_macro``  clk   312.2  207.5
``u_fill_queue.g_slot[0].u_column.u_macro``          rclk  297.8  192.1
``u_fill_queue.g_slot[0].u_column.u_macro``          wclk  297.8  192.0
``u_fill_queue.g_slot[1].u_column.u_macro``          rclk  300.3  195.1
``u_fill_queue.g_slot[1].u_column.u_macro``          wclk  301.1  195.9
``u_fill_queue.g_slot[2].u_column.u_macro``          rclk  298.3  193.8
``u_fill_queue.g_slot[2].u_column.u_macro``          wclk  297.4  193.0
``u_fill_queue.g_slot[3].u_column.u_macro``          rclk  297.8  195.4
``u_fill_queue.g_slot[3].u_column.u_macro``          wclk  297.2  194.8
``u_fill_queue.g_slot[4].u_column.u_macro``          rclk  301.8  199.9
``u_fill_queue.g_slot[4].u_column.u_macro``          wclk  301.8  200.0
``u_fill_queue.g_slot[5].u_column.u_macro``          rclk  299.6  196.8
``u_fill_queue.g_slot[5].u_column.u_macro``          wclk  300.4  197.6
``u_tag_array.g_way[0].u_tag.u_macro``               clk   320.0  206.1
``u_tag_array.g_way[1].u_tag.u_macro``               clk   310.3  204.7
``u_tag_array.g_way[2].u_tag.u_macro``               clk   312.7  199.7
``u_tag_array.g_way[3].u_tag.u_macro``               clk   309.8  197.5
===================================================  ====  =====  =====

The timing models count from the clock port instead, driven ideally and
without derate. In them the mean arrival of the rising edge at the
registers is 275.8 ps for ``clk`` and 61.7 ps for ``pclk`` at SS, and
181.8 ps and 41.8 ps at FF (run R4, flow commit dd5d957), as each model's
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
clocked by ``clk`` and chain 31 by ``pclk``. In run R4 the ``clk`` chains
hold 292 to 296 flops and chain 31 holds 74, so a full load or unload takes
296 shift cycles; the chains follow the clock tree's order (Boerne-UCF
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
it up to 2,039.7 ps of setup to ``clk`` at SS (run R4, flow commit dd5d957),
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
R4, flow commit dd5d957, the budget that it must fit and the margin, in ps.
The budgets count from the clock port, with the mean arrival at the registers
that the models give (275.8 ps for clk and 61.7 ps for pclk at SS and 181.8 ps
for clk and 41.8 ps for pclk at FF).

===============  ===============  =====  =====  ======  ======  =====  ======  ======
Interface        Check            Ports  SS     SS      SS      FF     FF      FF
                                         model  budget  margin  model  budget  margin
===============  ===============  =====  =====  ======  ======  =====  ======  ======
``dg_*`` inputs  setup            439    64.4   380.2   315.8   11.0   474.2   463.3
``dg_*`` inputs  hold             439    180.2  265.8   85.6    133.9  171.8   37.9
``dg_ready``     clock to output  1      484.2  901.8   417.6   283.0  807.8   524.8
``hint_*``       clock to output  107    442.7  901.8   459.1   266.3  807.8   541.4
``lk_*`` inputs  setup            49     -77.5  245.2   322.7   -76.1  339.2   415.3
``lk_*`` inputs  hold             49     213.5  265.8   52.3    141.6  171.8   30.1
``lk_ready``     clock to output  1      610.0  851.8   241.8   351.9  757.8   405.9
``ln_*``         clock to output  409    571.8  851.8   280.0   360.7  757.8   397.0
APB              setup            18     89.0   5903.3  5814.4  34.6   5923.2  5888.6
APB              hold             18     -15.5  51.7    67.2    4.2    31.8    27.6
APB              clock to output  34     210.1  6026.7  5816.6  116.9  6006.8  5890.0
``scan_*``       setup            32     7.0    5689.2  5682.2  -14.6  5783.2  5797.8
``scan_*``       hold             32     17.1   51.7    34.5    11.3   31.8    20.6
``scan_*``       clock to output  32     635.3  6240.8  5605.5  389.1  6146.8  5757.7
===============  ===============  =====  =====  ======  ======  =====  ======  ======

Every arc of every port fits its budget at both corners.

The sign-off command times the same ports on the block itself, with 5% OCV
and the drivers of section 8.1, and every port meets its budget there at
every corner, the scan ports in ``shift`` included (run R4, flow commit
dd5d957, sign-off run S17). The smallest hold margin of the layout at FF,
5.0 ps, is at a data macro input (``u_fill_queue.b_data[128]`` to
``wd_in[0]``), so every port path has at least that much; the models'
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
are trial T8's, written again under the name R5 of flow commit ede3350.
T8's RTL predates the held sweep command (commit 69fc47e), and no layout of
the current RTL has been finished, so the figures of this document stay
those of release 1.2. The LEF and the two Liberty files of release 1.2 (run
R4, flow commit dd5d957) are committed under ``views/`` at commit cbe34a9,
and those of release 1.1 (run R3, flow commit 877f2a7) at commit b30e1be.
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
