.. ============================================================================
.. design_review.rst    review findings of the plan and their cover
.. ============================================================================

==================================
Boerne-UCF design review
==================================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding came with a failing case, and
the plan was then fixed. Rows 1 to 9 are the findings of that review. Rows A1
to A4 are further cases found afterwards, whose fixes are now part of the
Boerne-UCF interface specification. Rows R1 to R4 are the findings of the
review of the closing run P10, fixed in release 1.0 (``runs/release.rst``),
rows R5 and R6 the hazards of the scan chain order of release 1.1
(``runs/release_1_1.rst``), and rows R7 and R8 those found on trial T2
and fixed in release 1.2 (``runs/release_1_2.rst``). Rows S1 to S7 are
the findings of the review of the spare cells (Boerne-UCF design
specification, section 16), fixed before trial T5. A run named
``test=NAME`` is the testbench run selected by that plusarg.

The table gives each case, its severity, its fix and the run that covers it.

+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| No.  | Failing case                           | Severity | Fix or reason for none                 | Covered by               |
+======+========================================+==========+========================================+==========================+
| 1    | A taken branch ended the older group,  | high     | Ops of the newer group are taken only  | ``test=branches``        |
|      | yet the line went on into the target   |          | when it follows the older group in     |                          |
|      | block and held an op of another block, |          | sequence and no taken branch ended the |                          |
|      | so the next line started one op late.  |          | older group.                           |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 2    | With a group and a lookup in every     | high     | A line that meets a full queue is      | ``test=workload``        |
|      | cycle no fill ever reached the arrays, |          | dropped and counted, and ``dg_ready``  |                          |
|      | the queue filled after about 70 cycles |          | never falls for a full queue. The fill |                          |
|      | and decode stalled at about 0.07       |          | queue and replacement gates stay on    |                          |
|      | groups per cycle.                      |          | while the queue holds lines.           |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 3    | The registered ``dg_ready`` admitted   | high     | Removed with finding 2. The testbench  | ``test=fullqueue``       |
|      | two groups more than the queue had     |          | asserts that F4 never writes into a    |                          |
|      | room for, so one line's tag was paired |          | full queue and that every dropped line |                          |
|      | with another line's data.              |          | is counted.                            |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 4    | Tag valid bits were never cleared, so  | high     | A 256-cycle invalidation sweep after   | ``test=reset_clk``,      |
|      | the first lookup after power-on gave   |          | every ``clk`` reset and on command,    | ``test=sweep``,          |
|      | an unknown hit and lines from before a |          | with both ready signals low. The       | four-state reset         |
|      | warm reset were served. The shipped    |          | project's own models for all three     | simulation               |
|      | macro models OR a write into the old   |          | macros. Clock gates on during reset.   |                          |
|      | word.                                  |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 5    | The lookup port could not refuse a     | medium   | A registered ``lk_ready`` on the west  | ``test=reset_clk``,      |
|      | transfer, so a lookup next to the      |          | edge, low in reset and during a sweep, | ``test=reset_min``       |
|      | reset release was served or lost for   |          | timed as the line outputs.             |                          |
|      | the same stimulus.                     |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 6    | A fused branch unit forced early cuts  | medium   | A branch unit that would fall in slots | ``test=branches``,       |
|      | in branchy code, and fewer ops were    |          | 0 to 3 moves to slot 4, the skipped    | ``test=fusion``          |
|      | cached with fusion on than off.        |          | slots stay empty and each line carries |                          |
|      |                                        |          | a slot valid mask.                     |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 7    | An APB counter read while ``rst_n``    | medium   | The ``clk`` reset state is             | ``test=reset_clk``,      |
|      | was held low never got its             |          | synchronized into ``pclk``, and a      | ``test=apb``             |
|      | acknowledge, and ``pready`` stayed low |          | counter read while it is set ends at   |                          |
|      | for the whole reset.                   |          | once with ``pslverr``.                 |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 8    | An early SRAM clock branch shrinks at  | high     | SRAM clock pins balanced or at most    | second full pass, P6 and |
|      | FF, and a flop driving a macro input   |          | about 40 ps early, and delay cells on  | P7: hold buffers 8.56%;  |
|      | directly missed the macros' 50 ps hold |          | every flop-driven macro input, counted | no macro input misses    |
|      | by 10 to 21 ps (estimate).             |          | against the 10% hold buffer limit.     | hold (P5: -31.9 ps)      |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| 9    | The window depth moves only about      | medium   | A cell budget per unit from the trial  | trial synthesis record   |
|      | 2,000 cells, so a trial synthesis far  |          | synthesis. W is set within 8 to 12 to  | in runs/, W = 10         |
|      | from 50,000 cells cannot be brought    |          | come nearest, and a remaining gap      |                          |
|      | back by W.                             |          | corrects the planned size.             |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| A1   | A group whose ops were all taken by    | high     | No line is cut when the older group    | ``test=fusion``,         |
|      | the previous line left a line with no  |          | holds no untaken micro-op.             | ``test=random``          |
|      | micro-ops.                             |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| A2   | The per-slot valid mask was not stored | high     | The mask is stored in the tag word and | ``test=branches``,       |
|      | in the arrays, so a line read back     |          | returned on ``ln_slot_valid``.         | ``test=random``          |
|      | could not show its empty slots.        |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| A3   | Lines built under old pattern enables  | medium   | The sweep empties the whole fill path, | ``test=sweep``           |
|      | were still in the fill path during a   |          | from F1 to the staging register B,     |                          |
|      | commanded sweep and were written after |          | before its first write.                |                          |
|      | it.                                    |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| A4   | A registered ready signal was still    | high     | The ready flops are reset one cycle    | ``test=reset_clk``,      |
|      | high in the first cycle of reset and   |          | before the logic behind them, in both  | ``test=reset_apb``,      |
|      | accepted a transfer into logic that    |          | domains.                               | ``test=reset_min``       |
|      | was being reset.                       |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R1   | Hold at FF had 0.8 ps of margin in the | medium   | The ECO repairs hold to its 5 ps       | release run R1, sign-off |
|      | closing run P10 (lk_addr[2] to         |          | margin in func, and puts a delay cell  | run S8: hold at FF       |
|      | u_lookup.l1_addr[2]), since the ECO    |          | ahead of every scan input under 5 ps   | +5.3 ps, func and shift  |
|      | repaired hold only on a miss and the   |          | in shift. The 10 ps hold uncertainty   |                          |
|      | sign-off extraction reads 0.6 ps less  |          | is unchanged.                          |                          |
|      | than the flow's.                       |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R2   | The reset runs started from the        | medium   | Reset runs from random starts, and the | make reset-random, make  |
|      | simulator's fixed start, so a gate     |          | rule that every gate is on while its   | reset-random-case, make  |
|      | that stays off in reset (sign-off      |          | domain is in reset, checked in every   | gate-idle                |
|      | mutant 8 of seed 2) went unseen.       |          | run.                                   |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R3   | The final layout held 59,651 placed    | low      | A breakdown by kind, path served and   | make cell_breakdown, R1: |
|      | cells against 50,740 at detailed       |          | adding stage, read from the stage      | 59,659 placed cells      |
|      | placement, and no record said which    |          | databases. The planned 50,000 is the   |                          |
|      | cells the back end adds.               |          | count at detailed placement.           |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R4   | The checkout of P10 moved forward      | low      | The release run is one make signoff    | release run R1 from      |
|      | twice during the run, so no single     |          | from a clean checkout of one commit.   | commit 4769115           |
|      | commit had made its results.           |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R5   | Shift hold at FF where a chain passes  | medium   | The chains are stitched again at the   | release run R2, sign-off |
|      | from one leaf net to another: stitched |          | tree stage in tree order (Boerne-UCF   | run S12: shift hold at   |
|      | before the tree, 6,395 of R1's 9,144   |          | design specification, section 8): leaf | FF +5.8 ps, at SS        |
|      | links crossed leaf nets, and 4,444     |          | nets by falling mean arrival at FF, no | +14.3 ps; make           |
|      | hold buffers served scan inputs.       |          | link against that order (the stage     | check-targets: 139 hold  |
|      |                                        |          | stops otherwise); scan inputs repaired | buffers serving scan     |
|      |                                        |          | to 10 ps at the tree stage and global  | inputs                   |
|      |                                        |          | route and to 5 ps by the ECO.          |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R6   | A chain stitched again no longer       | high     | The stitch stops if the flops it       | make scan-shift on R2's  |
|      | flushes: a flop left out or stitched   |          | stitched differ in number from the     | final netlist: 32 chains |
|      | twice, a tail left on the old last     |          | scan flops. The shift check traces the | traced and flushed;      |
|      | flop, a chain across a clock or ending |          | 32 chains on the final netlist, counts | sign-off run S12,        |
|      | on a synchronizer's first stage.       |          | every scan flop in them and flushes    | crossings                |
|      |                                        |          | them; sign-off's crossings check       |                          |
|      |                                        |          | judges the chain ends.                 |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R7   | In tree order a chain tail or a link   | medium   | A link or tail longer than 20 um from  | release run R4, sign-off |
|      | between leaf nets runs up to about 110 |          | its launching flop gets a BUFx2 beside | run S17: setup at SS     |
|      | um on a QN net that also drives logic: |          | that flop, which alone loads the QN    | +51.8 ps; make           |
|      | release 1.1's worst setup path at SS   |          | net (flow commit 692543b; Boerne-UCF   | scan-shift on R4's final |
|      | started at u_clk_reset_sync.stage[2],  |          | design specification, section 8).      | netlist                  |
|      | whose QN carried such a tail (+12.3    |          |                                        |                          |
|      | ps, run R2, against +53.7 ps in R1).   |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| R8   | The ECO's repair session sees its own  | medium   | A settle session extracts the repaired | release run R4, sign-off |
|      | new nets without parasitics, and       |          | layout and repairs once more what      | run S17: hold at FF +5.0 |
|      | routing them changes the loads of the  |          | reads short of setup or of the 5 ps    | ps in func and shift     |
|      | nets they split: on trial T2 the       |          | hold margin (flow commit 692543b;      |                          |
|      | repair read every hold endpoint at 5.0 |          | specification, section 11).            |                          |
|      | ps or more and the final extraction    |          |                                        |                          |
|      | +0.6 ps at FF.                         |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S1   | The spare flops hung on the free clk   | high     | A spare flop's clock pin joins the     | make check-power on T5's |
|      | tree, and the tree stage groups free   |          | clock net of the nearest register of   | routed layout with fill  |
|      | registers within 30 um, so each        |          | its clock, so that the tree stage puts | (run E1's base): 23.1360 |
|      | cluster's pair, about 60 um from the   |          | it in that register's leaf group (flow | mW, idle 12.79% (R4:     |
|      | next, would get a BUFx6f leaf buffer   |          | commit 4fb376b; specification, section | 23.7351 mW, 13.14%)      |
|      | and pads of its own: estimated at 0.31 |          | 16.3).                                 |                          |
|      | to 0.40 mW on release 1.2's activity,  |          |                                        |                          |
|      | against the 0.27 mW left below release |          |                                        |                          |
|      | 1.0's full load of 24.0068 mW.         |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S2   | The planned change as first written    | high     | Section 16.6 restates the change on    | specification, section   |
|      | could not be made: the four straddle   |          | the cones of the five flag registers,  | 16.6, distances on T5's  |
|      | flags are not nets of the netlist,     |          | with two pclk flops, and names the     | detailed placement; the  |
|      | gating the window's flag inputs is not |          | clusters nearest each part on T5's     | change itself is not     |
|      | the RTL's function (pair[4],           |          | placement (c36, c33, c27, c23, c26).   | made in this release     |
|      | branch[5]), the register bit needs a   |          |                                        |                          |
|      | second pclk flop for its write data,   |          |                                        |                          |
|      | and the synchronizer was 64.9 um from  |          |                                        |                          |
|      | the cluster named.                     |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S3   | A spare flop that a change takes but   | medium   | The scan trace leaves out only spare   | not yet run: no layout   |
|      | leaves with SE and SI on its tie drops |          | flops whose SI is still on its tie     | with spares has reached  |
|      | out of full scan, and no check fails,  |          | net, and a change that takes a flop    | make scan-shift          |
|      | because the scan checks left out every |          | stitches it into a chain of its clock  |                          |
|      | spare flop by name.                    |          | (section 16.3).                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S4   | Lattice points over the data macros    | medium   | A cluster takes only rows within half  | trial T5: 50 clusters,   |
|      | took the five nearest rows with no     |          | a pitch (15 um) of its point; a point  | farthest logic cell 34.8 |
|      | limit in y, and clusters landed up to  |          | that finds none is dropped and the     | um at detailed placement |
|      | 87 um from their points, some 3.3 um   |          | coverage pass fills the gap.           | (make check-spares)      |
|      | from another.                          |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S5   | The check of the spare flops' clocks   | medium   | Each flop's clock must trace back to   | make check-spares and    |
|      | traced through gates and buffers and   |          | its own clock port, every pin but a    | check-spares-case on     |
|      | passed a flop moved to the other       |          | flop's clock must keep its net at      | T5's detailed placement, |
|      | clock, the connections were compared   |          | every stage, and each cluster must     | and in CI at commit      |
|      | on the last database only, and a       |          | hold its full content; the damage case | ff21161                  |
|      | cluster counted as complete with one   |          | reclocks a spare flop.                 |                          |
|      | cell of each kind.                     |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S6   | Section 16 still placed the spares     | low      | The section is brought to the flow and | specification at commit  |
|      | before the placement repair and gave   |          | to T5's figures.                       | becebb3                  |
|      | the first figures.                     |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+
| S7   | Only low ties were placed, so a        | low      | Each cluster holds a TIEHIx1 with its  | make check-spares on T5  |
|      | constant one for a change would cost   |          | output open.                           | (cluster content)        |
|      | one of the cluster's two inverters.    |          |                                        |                          |
+------+----------------------------------------+----------+----------------------------------------+--------------------------+

Findings 8 and 9 first rested on the estimates in the Boerne-UCF design
specification, sections 11 and 13. Finding 8 is now covered by the full
passes P6 to P10 and the release run R1, which check hold at FF with the delay cells in place; in
the release run R1 (sign-off run S8) every macro input meets hold at FF,
the nearest by 5.3 ps (``runs/release.rst``).
Finding 9 is covered by the trial synthesis record, whose placements at
W = 8, 10 and 12 set W = 10.

2. Checked and found sound
==========================

The review also worked through the items below and found no fault: the macro
area and the 2:1 outline at 52% utilization, the width of the data row, the
pin counts on each edge against the routing pitches, channel and over-macro
routing of the two 384-bit buses, the port budgets of 656, 521 and 576 ps,
the three-cycle lookup latency, a fill and a lookup to one set in adjacent
cycles, the insertion delay at SS, which is tight against 350 ps, and the paths from
``dg_valid`` and ``lk_valid`` to the clock gates near the root. The read cycle
came to 900 to 950 ps with the tags at the west end, which moved the tags
above the middle data chunk.

The review of the spare cells worked through these cases and found them
sound: detailed placement and mirroring leave every spare in place (run on
release 1.2's placement with the spares added); the placement, tree, route
and ECO repairs pass the spare gates and ties by ``dont_touch`` and find no
timed path at the spare flops, whose pins ``check_setup`` does not name; the
tree stage only regroups the spare flops' clock pins; the ECO locks and
frees only PLACED cells; the clusters add under 1% of row use in the data
channels, and their tie nets take no tracks from the way-select bus or the
packer crossbar; the window's match flags have about 290 ps of setup slack
at SS, so the planned change does not touch the selection loop; an unused
spare flop has no hold path, and a used one is checked by the ECO layout's
sign-off at FF; ASAP7 has no antenna rules; and every ``pclk`` register
lies within reach of the clusters that carry ``pclk`` flops.
