# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros and 50,740 placed cells after
detailed placement (55,527 on the final layout of release 1.1, run R3).

![Layout of release 1.1](runs/images/layout_r2_small.png)

*Routed layout of release 1.1 (run R2, commit aa727b6; the release run R3
rebuilt it byte for byte), north up, drawn by
`make layout_image`. Standard cells are coloured by RTL unit and the clock
tree routing is drawn over them in black. Logic that synthesis left without
a hierarchical name takes the unit of the cells it drives. The M8 and M9
power mesh is left out.*

## Release 1.1

Release 1.1 is commit b30e1be, with its release run R3
(`runs/release_1_1.rst`): one call, `make signoff RUN=R3 FLOW_COMMIT=877f2a7
SIGNOFF_ARGS=--release`, from a clean checkout of b30e1be with an empty
build folder, eight threads, 16:53 to 20:27 (214 minutes). It built every
stage, passed every own check, and its sign-off step, run S15, gave
`SIGNOFF PASS ucf: 30 passed; not applicable: frozen, antenna, levels,
faults`, its lock, rebuilt and record checks included; `make signoff`
ended with exit status 0. `signoff/pending` is empty.

R3's databases from detailed placement to the final layout have the same
bytes as those of the earlier release run R2 (commit aa727b6), and its views
differ from R2's only in the run's name. R2 was also one call, but its
sign-off step (S10) compared its figures with the record that aa727b6
carried, still release 1.0's, and failed on that record alone; R2's record
was then written by S11 (commit 4757cc8), and S12, `signoff run --release`
from a clean checkout of 4757cc8 on R2's build folder, passed. Commit
b30e1be carries that record and names R3 in the views' header. The figures
below are R3's, sign-off figures from S15; they equal R2's (S12) to the
digit, apart from the RTL simulation's run time. To rebuild release 1.1:

    git checkout b30e1be
    make signoff RUN=R3 FLOW_COMMIT=877f2a7 SIGNOFF_ARGS=--release

Release 1.1 keeps the RTL, the testbench, the outline and the pins of
release 1.0 and changes the back end: the scan chains, stitched at global
placement before the clock tree exists, are stitched again at the tree
stage in tree order (Boerne-UCF design specification, section 8). The
flops of one leaf net follow each other, leaf nets follow in the order of
falling clock arrival at FF, so that every link between leaf nets runs from
the later arrival to the earlier, and scan inputs are repaired to their own
10 ps hold margin at the tree stage and global route and to 5 ps by the
ECO. The hold buffers serving scan inputs fell from 4,444 to 139.

### Goals of release 1.1

Measured on the final layout of R3 by the project's own checks, each of
which has a damaged case that fails (`make check-targets-case`, `make
check-power-case`, `make pins-r1-case`).

| Goal | Limit | R1 (release 1.0) | R3 (release 1.1) | Source |
|---|---|---|---|---|
| Hold buffers serving scan inputs | at most 1,000 | 4,444 | 139 | `make check-targets` |
| Hold buffer area | at most 5% of cell area | 8.13% | 3.32% | `make check-targets` |
| Standard-cell power, full load, TT, workload | lower than R1 | 24.0068 mW | 23.7179 mW | `make check-power` |
| Idle standard-cell power | at most 15% of full load | 12.85% (3.085 mW) | 13.15% (3.118 mW) | `make check-power` |
| LEF PIN sections | equal to release 1.0's | - | equal (1,159 pins) | `make pins-r1` |

### Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Every figure comes from R3 on the extracted final
layout; the sign-off figures are those of its sign-off step S15. SRAM paths and power rest on abstract macro
models and are estimates.

| Target | Limit | R3 (release 1.1) | R1 (release 1.0) | Source |
|---|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | 1.0 | S15 bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | 1.0 | S15 bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | +12.3 ps (`u_clk_reset_sync.stage[2]` to `u_replace.tree_high[205]`; see the open weaknesses) | +53.7 ps | S15 |
| Hold, func | >= 0 | +5.8 ps at FF (`u_fill_queue.b_data[89]` to a data macro input), +19.5 ps at SS | +5.3 ps at FF, +20.1 ps at SS | S15 |
| Hold, shift | >= 0 | +5.8 ps at FF, the same path; +14.3 ps at SS | +5.3 ps at FF, +20.1 ps at SS | S15 |
| Clock insertion delay | <= 350 ps | 277.5 to 324.2 ps at SS | 274.9 to 330.6 ps | `make clock_report` |
| Clock skew within clk | <= 80 ps | 46.8 ps at SS, 35.4 ps at FF | 55.7 ps, 38.6 ps | `make clock_report` |
| Clock slew, every tree pin | <= 60 ps | 55.8 ps at SS, 46.5 ps at FF | 53.6 ps, 47.0 ps | `make clock_report`, S15 electrical |
| Hold buffers | < 10% of cell area | 3.32% | 8.13% | `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 13.15% (TT, estimate) | 12.85% | `make check-power` |
| Routing overflow | 0 | 0 | 0 | global route |
| Detailed route violations | 0 | 0 | 0 | after the ECO route |
| SLVT cells | <= 35% | 0% (LVT only) | 0% | `make check-targets` |
| Outline | 2:1 at 52% start | 333.18 x 166.59 um (55,504 um2), 51.9% at start | the same | S15 die_aspect and die_area_um2 goals |
| Placed cells | 50,000 planned, at detailed placement | 50,740 after detailed placement; 55,527 on the final layout (`placed_cells`) | 50,740; 59,659 | S15, `make cell_breakdown` |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.15% on VSS (estimate) | 2.20% on VDD, 2.15% on VSS | S15 |
| Max slew and capacitance | Liberty and SDC limits | pass | pass | S15 |
| DRC, routing, LVS | clean | pass; the DRC deck's 258 rules on a draw of 116 of the die's 578 windows in S15, and on the draws of seeds 1 and 2 on R2's layout (byte for byte R3's), with no judged marker | pass, 116 of 578 windows | S15 |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | |

### Hand-off views

The views of release 1.1 are written from the final layout of R3. The LEF
and the two Liberty files under `views/` at commit b30e1be are the ones
that R3 built, and the sign-off command's `rebuilt` check requires them to
equal the views of each whole sign-off run. The LEF's PIN sections equal
those of release 1.0 (`make pins-r1`, 1,159 pins). The commits after
b30e1be carry the views of the next release's candidate instead (section
below).

    make views RUN=R3 FLOW_COMMIT=877f2a7        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/ucf/views
    make port_budgets RUN=R3 FLOW_COMMIT=877f2a7 # the models' worst port arcs against their budgets
    make clock_report RUN=R3 FLOW_COMMIT=877f2a7 # clock arrival, skew and slew, tables in build/ucf/reports
    make cell_breakdown                          # placed cells by kind and adding stage, in build/ucf/reports
    make scan_hold_report                        # scan inputs by hold slack on the tree stage database

The run's name is written into the views and the tables.
`doc/integration.rst` describes the views, the pins, the supply, the clocks
and the port budgets.

### Open weaknesses

Nothing is open in `signoff/pending`. These weaknesses stay, with their
figures in `runs/release_1_1.rst`:

- Setup at SS has 12.3 ps of margin (R3, commit b30e1be, S15), against
  53.7 ps in release 1.0 (R1, commit 4769115, S8). In tree order a chain's
  tail or a link between leaf nets can run up to about 110 um, on a QN net
  that also drives logic; the worst is the tail on
  `u_clk_reset_sync.stage[2]`, whose reset fan-out holds the worst paths.
  The `ln_*` outputs' clock-to-output in the timing model grew from 592.3
  (R1) to 636.2 ps (R3) at SS for the same reason, within its budget (`make
  port_budgets`). The fix, a buffer at the launching flop of each link or
  tail over 20 um, is in the flow from commit 692543b on and not in release
  1.1; trial T3 with it signed off at +51.8 ps (S14, section below).
- Hold at FF has 5.8 ps of margin (R3, S15), the ECO's 5 ps margin on the
  flow's extraction.
- Sign-off mutant 14 is caught by the own gate check only, and mutant 8 of
  seed 2 by the own reset runs from random starts only; the sign-off
  mutant check lists both as survivors of their draws (S15: 29 of 30 and
  20 of 20 in control logic, seed 0).
- SRAM timing, idle power (13.15%, R3, `make check-power`) and IR drop
  (2.20%, R3, S15) rest on abstract macro models and are estimates.
- The clock report and the port budgets are made at SS and FF only, and pin
  sides are checked on the placed database only. The DRC deck ran on three
  draws of 116 of the die's 578 windows on release 1.1's layout (the
  default draw in S12 and S15, and seeds 1 and 2 on R2), which may overlap;
  the rest were not checked.

## Next release candidate

The flow at commit 692543b and later differs from release 1.1's: scan
links and chain tails over 20 um get a buffer at their launching flop, and
the ECO repairs the extracted result of its repair once more. The views and
`runs/signoff.csv` on this branch are those of the trial T3
(`runs/trial_t3.rst`, sign-off run S14: SIGNOFF PASS, setup at SS
+51.8 ps, hold at FF +5.0 ps, 138 hold buffers serving scan inputs,
23.7351 mW at full load; DRC draws of seeds 1 and 2 pass). No run from an
empty build folder has built that layout yet, so the candidate is not a
release; release 1.1 is rebuilt from its own commit (section above). Its
release run names itself in the views' header first (the views say "T3,
flow commit 692543b"), as b30e1be did for R3, and then makes one `make
signoff RUN=NAME FLOW_COMMIT=COMMIT SIGNOFF_ARGS=--release` from a clean
checkout of that commit with an empty build folder.

## Release 1.0

Release 1.0 is commit 4769115, with run R1 (`runs/release.rst`): sign-off
run S8 gave `SIGNOFF PASS ucf: 30 passed` with `--release`, with setup at SS
+53.7 ps, hold at FF +5.3 ps, 59,659 placed cells and hold buffers at 8.13%
of cell area. R1 was two `make signoff` calls on one build folder, since
the first, asked for `--record --release`, was refused at the sign-off
step. An outside rebuild of release 1.0, one call from a clean checkout of
6fe0e7c (whose flow and views are those of 4769115) with an empty build
folder and no lock folder beside it, took 142 minutes on 15 cores and gave
`SIGNOFF PASS ucf: 29 passed; not applicable: lock, frozen, antenna, levels,
faults`, with R1's figures to the digit and a LEF equal byte for byte to
the committed one. To rebuild release 1.0:

    git checkout 4769115
    make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS=--release

## Use

The tools are the machine's: OpenROAD, Yosys, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off and is needed for the tests.

    make test          # the test command: bench, coverage and mutants, four-state simulation, gate checks, reset runs from random starts, flow to placement, floorplan check, early sign-off
    make detail_place  # synthesis and every stage up to detailed placement, in build/ucf
    make gds           # clock tree, global and detailed route, ECO, fill and GDS
    make views         # hand-off views in build/ucf/views: GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC
    make clock_report  # clock latency, skew and slew on the final layout, tables in build/ucf/reports
    make signoff       # every own check on the final layout, then the whole signoff run
    python3 model/gen_cases.py   # regenerate the testbench vectors from the reference model

`build/` may be a link to a cache folder. Each stage saves a database and
reruns only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/`, `models/` | SystemVerilog RTL and the macro simulation models |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, pictures and the patch of trial T2 (`runs/trials/`) |

## Status

Closed: specification and review table, reference model, full RTL at
W = 10 (depth set at e194b4d on the sign-off command's placed cell count),
testbench of twelve runs, the own gate check (idle rule of the fill gates,
every gate on in reset) that catches sign-off mutant 14, the reset runs from
random starts that catch mutant 8 of seed 2, constraints for func and shift
with the clock slew limit, release 1.0 (R1) and release 1.1 (R3): scan
chains stitched again in tree order at the clock tree stage and flushed
through all 32 chains on the final netlist, a clock tree within the
latency, skew and slew limits at SS and FF in both modes, global and
detailed routing with no overflow or violation, an ECO stage that repairs
clock slew, extracts again and repairs hold to its 5 ps margin in both
modes, fill, GDS, hand-off views with the pins of release 1.0, the goals of
release 1.1 (R3: 139 hold buffers serving scan inputs, hold buffers at 3.32%
of cell area, full-load power 23.7179 mW against R1's 24.0068 mW) and a whole
release run from an empty build folder in one `make signoff` call (R3,
sign-off step S15: SIGNOFF PASS with `--release`). Open: no miss; the
weaknesses above, of which the setup margin at SS (12.3 ps) is recovered by
the next release's candidate (trial T3, +51.8 ps, S14), which still needs
its own release run.
