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
slot between decode and rename. It is not yet signed off. The figures below
come from run P7, the latest routed layout, built with the flow of commit
49cf67a. Each table names the run and the script that wrote it, and the
tables are written again on every run that is handed off.

The outline is given below.

==========================  ==========================================
Item                        Value (run P7)
==========================  ==========================================
outline                     331.56 um (east to west) by 165.78 um
die area                    54,966 um2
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

The table gives the pins of each edge in run P7 (flow commit 49cf67a).

=====  =====  ====  ================  ===========
Edge   Layer  Pins  Span (um)         Least pitch
=====  =====  ====  ================  ===========
north  M5     548   100.96 to 295.84  0.096 um
west   M4     50    92.41 to 111.32   0.096 um
south  M5     409   83.77 to 295.93   0.096 um
east   M4     150   2.17 to 133.02    0.096 um
=====  =====  ====  ================  ===========

The pin placer put each bit beside the logic that it reaches, so no bus is
in bit order within its span, and the abstract gives the place of every pin.
The table gives the span of each port and bus in run P7 (flow commit
49cf67a).

=====  ========================================  ================
Edge   Ports                                     Span (um)
=====  ========================================  ================
north  ``dg_addr[47:0]``                         100.96 to 232.09
north  ``hint_block[41:0]``                      103.16 to 147.42
north  ``clk``                                   165.80
north  ``dg_ready``, ``dg_valid``,               224.22 to 227.68
       ``hint_valid``
north  ``dg_uop[383:0]``                         224.32 to 295.84
north  ``dg_slot_valid[5:0]``                    226.24 to 233.34
north  ``hint_bits[63:0]``                       226.81 to 260.22
west   ``lk_addr[47:0]``, ``lk_valid``           92.41 to 111.32
west   ``lk_ready``                              105.95
south  ``ln_uops[127:0]``, below chunk 0         83.77 to 96.92
south  ``ln_uops[255:128]``, below chunk 1       180.06 to 195.90
south  ``ln_uops[383:256]``, below chunk 2       282.97 to 295.93
south  ``ln_entry[5:0]``                         116.22 to 192.92
south  ``ln_len``, ``ln_slot_valid``,            180.16 to 198.68
       ``ln_exit``, ``ln_valid``, ``ln_hit``
east   ``paddr[11:0]``, ``pwdata[31:0]``         2.17 to 91.93
east   ``scan_in[31:0]``                         4.96 to 7.93
east   ``prdata[31:0]``, ``pslverr``             39.52 to 90.97
east   ``pclk``                                  40.57
east   ``pwrite``, ``penable``, ``psel``,        89.53 to 92.51
       ``pready``, ``rst_n``, ``presetn``
east   ``scan_en``, ``scan_mode``                98.17 to 98.27
east   ``scan_out[31:0]``                        130.04 to 133.02
=====  ========================================  ================

3. Supply
=========

The block's supply pins are the straps of its M8 and M9 mesh. The core's grid
lands on the M9 straps, which run north to south across the block. Each core
M9 strap over the block must lie on a block strap of its own net and continue
it beyond the outline. The M8 straps run east to west under them and end
inside the outline. The table gives the straps of run P7 (flow commit
49cf67a), with the position of each strap's west or south edge.

====  =====  ===========  =====  =====  ==================  ================
Net   Layer  Direction    Width  Pitch  Positions (um)      Extent (um)
====  =====  ===========  =====  =====  ==================  ================
VDD   M9     north-south  1.6    21.6   x = 8.56 + 21.6 k,  y 2.151 to
                                        k = 0 to 14         163.629
VSS   M9     north-south  1.6    21.6   x = 5.36 + 21.6 k,  y 2.151 to
                                        k = 0 to 14         163.629
VDD   M8     east-west    1.6    21.6   y = 8.56 + 21.6 k,  x 4.976 to
                                        k = 0 to 7          329.52
VSS   M8     east-west    1.6    21.6   y = 5.36 + 21.6 k,  x 3.888 to
                                        k = 0 to 7          328.432
====  =====  ===========  =====  =====  ==================  ================

The static drop limit of 3% per rail (19 mV at 0.63 V) covers the core's grid
and the block together, since their drops add. The block's own drop,
measured from its M9 straps with every strap as a source, is 2.20% on VDD and
2.18% on VSS (run P7, flow commit 49cf67a, sign-off run S5, estimate). The block therefore takes
2.2% of the limit, and the core's grid must bring each rail to the M9 straps
within 0.8% (5.0 mV).

The power figures are listed below. The macro figures are the estimates that
the grid was designed for.

===============================  ============================================
Item                             Power
===============================  ============================================
12 data macros (256x128)         36 mW, estimate
4 tag macros (256x64)            4 mW, estimate
6 fill queue macros (64x64)      6 mW, estimate
standard cells, full load        21.7 mW at TT, estimate (run P7, flow
                                 commit 49cf67a)
standard cells, idle             2.9 mW at TT, estimate (run P7, flow
                                 commit 49cf67a)
===============================  ============================================

Idle means ``clk`` running with no decode groups and no lookups, as when the
core runs from its loop buffer or waits on memory.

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
any pin of the tree, in ps, from ``make clock_report`` on run P7, flow commit
49cf67a.

=====  ========  ======  =====  =====  =====  =====  ====  ====
Mode   Clock     Corner  Sinks  Min    Mean   Max    Skew  Slew
=====  ========  ======  =====  =====  =====  =====  ====  ====
func   ``clk``   SS      9,115  247.0  273.7  291.4  44.4  85.4
func   ``clk``   FF      9,115  160.5  179.1  194.4  33.9  83.1
func   ``pclk``  SS      76     78.8   84.0   90.6   11.8  37.5
func   ``pclk``  FF      76     50.7   56.1   62.3   11.6  34.4
shift  ``clk``   SS      9,115  247.0  273.7  291.4  44.4  85.4
shift  ``clk``   FF      9,115  160.5  179.1  194.4  33.9  83.1
shift  ``pclk``  SS      76     78.8   84.0   90.6   11.8  37.5
shift  ``pclk``  FF      76     50.7   56.1   62.3   11.6  34.4
=====  ========  ======  =====  =====  =====  =====  ====  ====

The report checks the slew at every pin of the clock tree against 60 ps, and
counts a failure for each pin and corner over it. In run P7 it fails in each
mode on 34 pins at SS and 20 at FF, up to 85.4 ps at SS. They are inputs of
the last-level and padding buffers of the tree and the outputs of the six
buffers at the fill queue macros. No register or SRAM clock pin is over the
limit, and the largest slew at one is 51.6 ps at SS.

The table gives the failures of the report by kind, from ``make clock_report``
on run P7, flow commit 49cf67a.

=========  ====  =====
Failure    func  shift
=========  ====  =====
arrival    0     0
latency    0     0
skew       0     0
slew       54    54
structure  0     0
=========  ====  =====

The table gives the arrival at the port registers of each interface in ps, the
same in func and shift, from ``make clock_report`` on run P7, flow commit
49cf67a.

===============  ========  =========  ======  =======  ======  ======  =======  ======
Interface        Clock     Registers  SS min  SS mean  SS max  FF min  FF mean  FF max
===============  ========  =========  ======  =======  ======  ======  =======  ======
``dg_*`` inputs  ``clk``   439        247.0   269.6    282.6   161.4   178.1    187.9
``dg_ready``     ``clk``   1          261.9   261.9    261.9   170.6   170.6    170.6
``hint_*``       ``clk``   107        258.3   273.3    287.6   167.8   179.6    185.9
``lk_*`` inputs  ``clk``   49         258.5   272.5    283.9   171.5   181.9    190.2
``lk_ready``     ``clk``   1          261.9   261.9    261.9   170.6   170.6    170.6
``ln_*``         ``clk``   409        250.5   271.7    286.3   162.5   178.5    187.4
APB              ``pclk``  52         78.8    82.8     86.9    50.7    54.9     59.2
``scan_*``       ``clk``   62         256.0   273.4    284.6   166.4   179.0    191.4
``scan_*``       ``pclk``  2          82.7    86.6     90.5    54.9    58.5     62.2
===============  ========  =========  ======  =======  ======  ======  =======  ======

The table gives the arrival at every SRAM clock pin in ps, the same in func
and shift, from ``make clock_report`` on run P7, flow commit 49cf67a.

===================================================  ====  =====  =====
Instance                                             Pin   SS     FF
===================================================  ====  =====  =====
``u_data_array.g_way[0].g_chunk[0].u_data.u_macro``  clk   273.2  179.8
``u_data_array.g_way[0].g_chunk[1].u_data.u_macro``  clk   274.3  177.2
``u_data_array.g_way[0].g_chunk[2].u_data.u_macro``  clk   252.0  160.5
``u_data_array.g_way[1].g_chunk[0].u_data.u_macro``  clk   273.3  179.8
``u_data_array.g_way[1].g_chunk[1].u_data.u_macro``  clk   255.9  168.1
``u_data_array.g_way[1].g_chunk[2].u_data.u_macro``  clk   273.5  177.3
``u_data_array.g_way[2].g_chunk[0].u_data.u_macro``  clk   253.7  166.5
``u_data_array.g_way[2].g_chunk[1].u_data.u_macro``  clk   268.6  168.8
``u_data_array.g_way[2].g_chunk[2].u_data.u_macro``  clk   273.7  175.5
``u_data_array.g_way[3].g_chunk[0].u_data.u_macro``  clk   257.6  163.1
``u_data_array.g_way[3].g_chunk[1].u_data.u_macro``  clk   254.9  161.7
``u_data_array.g_way[3].g_chunk[2].u_data.u_macro``  clk   280.8  184.4
``u_fill_queue.g_slot[0].u_column.u_macro``          rclk  275.9  173.3
``u_fill_queue.g_slot[0].u_column.u_macro``          wclk  276.8  174.2
``u_fill_queue.g_slot[1].u_column.u_macro``          rclk  277.7  175.3
``u_fill_queue.g_slot[1].u_column.u_macro``          wclk  278.3  175.9
``u_fill_queue.g_slot[2].u_column.u_macro``          rclk  271.6  176.1
``u_fill_queue.g_slot[2].u_column.u_macro``          wclk  271.6  176.1
``u_fill_queue.g_slot[3].u_column.u_macro``          rclk  271.4  174.3
``u_fill_queue.g_slot[3].u_column.u_macro``          wclk  272.4  175.2
``u_fill_queue.g_slot[4].u_column.u_macro``          rclk  288.9  184.4
``u_fill_queue.g_slot[4].u_column.u_macro``          wclk  289.6  185.0
``u_fill_queue.g_slot[5].u_column.u_macro``          rclk  290.5  186.0
``u_fill_queue.g_slot[5].u_column.u_macro``          wclk  289.6  185.2
``u_tag_array.g_way[0].u_tag.u_macro``               clk   278.1  183.7
``u_tag_array.g_way[1].u_tag.u_macro``               clk   269.1  177.1
``u_tag_array.g_way[2].u_tag.u_macro``               clk   291.4  194.4
``u_tag_array.g_way[3].u_tag.u_macro``               clk   285.5  189.9
===================================================  ====  =====  =====

The timing models count from the clock port instead, driven ideally and
without derate. In them ``clk`` reaches the registers in 209.8 to 263.7 ps at
SS and 142.6 to 179.8 ps at FF, and ``pclk`` in 62.0 to 77.2 ps at SS and
42.1 to 55.6 ps at FF (rising edge, run P7, flow commit 49cf67a). Their mean arrival at the
registers is given in section 8.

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
clocked by ``clk`` and chain 31 by ``pclk``. The scan ports are listed below.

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
it up to 2,674.0 ps of setup to ``clk`` at SS (run P7, flow commit 49cf67a),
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
P7, flow commit 49cf67a, the budget that it must fit and the margin, in ps.
The budgets count from the clock port, with the mean arrival at the registers
that the models give (240.3 ps for clk and 68.7 ps for pclk at SS and 161.3 ps
for clk and 48.2 ps for pclk at FF).

===============  ===============  =====  =====  ======  ======  =====  ======  ======
Interface        Check            Ports  SS     SS      SS      FF     FF      FF
                                         model  budget  margin  model  budget  margin
===============  ===============  =====  =====  ======  ======  =====  ======  ======
``dg_*`` inputs  setup            439    136.9  415.7   278.8   50.9   494.7   443.9
``dg_*`` inputs  hold             439    141.3  230.3   88.9    109.0  151.3   42.3
``dg_ready``     clock to output  1      456.2  866.3   410.1   271.6  787.3   515.7
``hint_*``       clock to output  107    416.0  866.3   450.3   250.6  787.3   536.6
``lk_*`` inputs  setup            49     -8.2   280.7   288.9   -36.1  359.7   395.8
``lk_*`` inputs  hold             49     181.5  230.3   48.8    122.8  151.3   28.5
``lk_ready``     clock to output  1      525.7  816.3   290.5   318.7  737.3   418.6
``ln_*``         clock to output  409    518.2  816.3   298.1   307.7  737.3   429.6
APB              setup            18     81.7   5896.3  5814.6  27.8   5916.8  5889.0
APB              hold             18     -12.4  58.7    71.1    7.7    38.2    30.5
APB              clock to output  34     231.1  6033.7  5802.6  133.2  6013.2  5880.0
``scan_*``       setup            32     -9.7   5724.7  5734.4  5.7    5803.7  5798.0
``scan_*``       hold             32     208.6  230.3   21.7    135.7  151.3   15.5
``scan_*``       clock to output  32     540.3  6205.3  5664.9  339.4  6126.3  5786.9
===============  ===============  =====  =====  ======  ======  =====  ======  ======

Every arc of every port fits its budget at both corners.

The sign-off command times the same ports on the block itself, with 5% OCV
and the drivers of section 8.1. There ``scan_in[10]`` misses ``shift`` hold
by 10.0 ps at SS (run P7, flow commit 49cf67a, sign-off run S5), which the model's nominal margin
of 21.7 ps for the scan ports does not show. Every ``func`` port meets its
budget there at every corner.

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
====================  ======================  ================================

The constraints take the mean clock arrival from the sign-off command's
``sdc.tcl``, which they source from its installed place, and they source
each other by their paths under ``constraints``.

The timing models drive every port ideally, so that no driving cell is
counted into their arcs. They carry the arcs of the scan chain ends, which
``func`` holds false. Each opens with a comment that names its generator
(``flow/views.tcl``), the run, and the mean clock arrival at the registers
from which section 8.2 counts. The abstract opens with the same comment.

The LEF and the two Liberty files of run P7 (flow commit 49cf67a) are
committed under ``views/``.
Every whole sign-off run requires them to equal the ones that ``make views``
has just built, so they are copied from ``build/ucf/views`` and committed
with each run that is handed off.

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
