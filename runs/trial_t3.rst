.. ============================================================================
.. trial_t3.rst    trial T3: the candidate layout of the next release
.. ============================================================================

=======================================
Trial T3, candidate of the next release
=======================================

1. What it is
=============

Release 1.1 (runs/release_1_1.rst) gave back 41.4 ps of setup at SS
against release 1.0 (+12.3 ps, R2, against +53.7 ps, R1). The cause is a
scan link or a chain tail on a QN net that also drives logic: after the
chains were ordered on the tree, links between leaf nets and the tails to
the output buffers on the east edge run up to about 110 um, and the worst
path of R2 starts at ``u_clk_reset_sync.stage[2]``, whose QN carries such a
tail. Flow commit 692543b makes two changes:

- ``flow/scan_order.tcl``: a link or tail longer than 20 um from its
  launching flop gets a BUFx2 beside that flop, which alone loads the QN
  net and drives the wire (212 buffers).
- ``flow/eco.tcl``: a settle session. The repair session sees its own new
  nets without parasitics, and routing them changes the loads of the nets
  that they split. On trial T2 (the first change alone, flow 877f2a7 with
  ``runs/trials/scan_link_buffers.patch``) the repair read every hold
  endpoint at 5.0 ps or more, and the final extraction read +0.6 ps at FF
  (``sweep_running`` to ``u_tag_array.g_way[0].u_tag.u_macro`` ``we_in``).
  The ECO now extracts the repaired database (``extract_repair``) and
  repairs once more on that extraction (``settle``); a database that meets
  setup and the 5 ps hold margin passes through unchanged.

2. How it was made
==================

T2 ran on R1's placement (R1's databases up to detailed placement are R2's
byte for byte) with the patched tree stage, global and detailed route, in a
build folder of its own, at eight threads. T3 took T2's routed database and
ran the seven ECO sessions of flow 692543b and the fill stage, at eight
threads, from 16:54 to 18:25 (beside the release run R3 and a CI run). The
settle session found +0.591 ps at FF on the extracted repair, inserted one
hold buffer and routed its nets in 25 minutes.

The trial's build folder was put together from T2's databases and R2's
synthesized netlist, which equals every run's; the content stamps of the
stages were written again for the committed flow, whose scan order and
ECO differ from what T2 and T3 ran only in comments and indentation. So T3
has not been rebuilt from an empty folder: a release from this flow needs
the one-call run that rebuilds it.

Then, in the same folder, ``make views RUN=T3 FLOW_COMMIT=692543b``, the
views copied to ``views/``, and ``make signoff RUN=T3 FLOW_COMMIT=692543b
THREADS=4 SIGNOFF_ARGS=--record`` (own checks and sign-off run S14), 18:31
to 19:20. Every own check passed, and S14 gave::

  SIGNOFF PASS ucf: 29 passed; not applicable: frozen, antenna, levels, faults, record

S14 wrote ``runs/signoff.csv``, which the views and this record were
committed with.

After T3, the setup and hold repair of the repair and settle sessions,
written twice in ``flow/eco.tcl``, became one procedure
(``repair_and_route``). The repair, ``extract_repair`` and settle sessions
were run again with that script on T3's build folder, at eight threads,
from 21:22 to 22:15, and wrote ``eco_repair.odb`` and ``eco.odb`` with the
same bytes as before (``md5sum``).

3. Figures
==========

R1 is release 1.0 (sign-off run S8), R2 release 1.1 (S12; its one-call
release run R3 built the same layout), T3 this trial (S14). Sign-off
figures are S14's; the others come from the own checks of T3's ``make
signoff``.

==============================  =================  =================  =================
Figure                          R1, S8             R2, S12            T3, S14
==============================  =================  =================  =================
Setup, func, SS                 +53.7 ps           +12.3 ps           +51.8 ps
Hold, func and shift, FF        +5.3 ps            +5.8 ps            +5.0 ps
Hold, func and shift, SS        +20.1 ps           +19.5 / +14.3 ps   +21.5 ps
Clock latency, clk, SS          274.9 to 330.6 ps  277.5 to 324.2 ps  281.7 to 332.4 ps
Clock skew, clk, SS             55.7 ps            46.8 ps            50.7 ps
Clock slew, SS                  53.6 ps            55.8 ps            54.1 ps
``ln_*`` clock to output, SS    592.3 ps           636.2 ps           571.8 ps
Hold buffers                    6,802, 8.13%       2,642, 3.32%       2,676, 3.36%
Hold buffers at scan inputs     4,444              139                138
Placed cells                    59,659             55,527             55,743
Cell area                       8,535.4 um2        8,115.4 um2        8,129.4 um2
Full-load power, TT             24.0068 mW         23.7179 mW         23.7351 mW
Idle / full load                12.85%             13.15%             13.14%
Scan shift                      pass               pass, 424 cycles   pass, 424 cycles
LEF pins against release 1.0    equal              equal              equal
Port budgets                    fit                fit                fit
==============================  =================  =================  =================

Clock, from ``make clock_report`` on T3 (``clk``, 9,146 sinks, the same in
func and shift): latency 281.7 to 332.4 ps, skew 50.7 ps and slew at most
54.1 ps at SS; 178.3 to 218.5 ps, 40.2 ps and 47.0 ps at FF. ``pclk`` (76
sinks): 73.0 to 77.5 ps at SS, 46.5 to 51.4 ps at FF.

Port budgets, from ``make port_budgets`` on T3's timing models (the worst
arc of each interface, in ps; the budgets count from the clock port with
the mean register arrival that the models give, 275.8 ps for ``clk`` and
61.7 ps for ``pclk`` at SS, 181.8 ps and 41.8 ps at FF)::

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

Every arc of every port fits its budget at both corners. The Boerne-UCF
integration notes give release 1.1's figures (run R2); for the candidate's
views, the clock and port figures above and those of the table stand in
their place.

The worst setup path at SS is now ``u_tag_array.g_way[3].u_tag.u_macro``
``rd_out[34]`` to ``u_replace.tree_root[31]``, a macro read path, as in
R1. The worst hold path at FF, in both modes, is
``u_fill_queue.b_data[128]`` to ``u_data_array.g_way[1].g_chunk[1]``
``wd_in[0]``, at the ECO's margin.

The cell breakdown (``make cell_breakdown``, T3)::

  Cells                      Placement  Clock tree  Global route  Detailed route  ECO   Total
  Logic from synthesis          46,771           0             0               0    0  46,771
  Repair buffers                 3,855         541             1               0    0   4,397
  Leaf clock gates                   0         644             0               0    0     644
  Clock tree buffers                 0         213             0               0    0     213
  Clock pads above branches          0         184             0               0    0     184
  Clock pads below gates             0         582             0               0    0     582
  Gate enable buffers                0          62             0               0    0      62
  Scan link buffers                  0         212             0               0    0     212
  Hold, scan input                   0         120            13               0    5     138
  Hold, register data                0         584             9               0    0     593
  Hold, macro input                  0       1,076            59               0    3   1,138
  Hold, port input                   0         799             6               0    2     807
  Tie cells                          2           0             0               0    0       2
  Total                         50,628       5,017            88               0   10  55,743

4. Layout
=========

.. image:: images/layout_t3.png

Drawn by ``make layout_image`` on T3's final database
(``images/layout_t3_small.png`` is the smaller copy). The 212 scan link
buffers carry no unit in their names and are drawn as the picture draws
logic without a hierarchical name, in the colour of the unit that they
drive.

5. Open and not run
===================

- No one-call run from an empty build folder had built this layout when
  it was committed. The release run R4 of release 1.2 later built it from
  an empty build folder with the same bytes, from detailed placement to
  the final database (``runs/release_1_2.rst``).
- Hold at FF is at the ECO's margin, +5.0 ps, below release 1.0's +5.3 ps
  and release 1.1's +5.8 ps. Clock latency at SS reaches 332.4 ps, 1.8 ps
  later than release 1.0 and 8.2 ps later than release 1.1, within the
  350 ps limit; skew (limit 80 ps) and slew (limit 60 ps) lie between
  the two releases.
- Setup at SS is 1.9 ps below release 1.0's.
- DRC: only the default draw of 116 of 578 windows (S14).
