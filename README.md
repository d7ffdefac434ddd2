# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros and 50,740 placed cells after
detailed placement (59,659 on the final layout; release run R1).

![Layout, release run R1](runs/images/layout_r1_small.png)

*Routed layout of the release run R1 (commit 4769115), north up, drawn by
`make layout_image`. Standard cells are coloured by RTL unit and the clock
tree routing is drawn over them in black. Logic that synthesis left without
a hierarchical name takes the unit of the cells it drives. The M8 and M9
power mesh is left out.*

## Release 1.0

Release 1.0 is commit 4769115. Its release run is R1, made from a clean
checkout of that commit with an empty build folder and `make signoff
RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS=--release` (`runs/release.rst`).
Its whole sign-off run S8, with the release bars, gave `SIGNOFF PASS ucf:
30 passed; not applicable: frozen, antenna, levels, faults`, and every own
check passed on the same layout, the reset runs from random starts
included. `signoff/pending` is empty. A first `make signoff`, asked for
`--record --release`, built every stage and passed every own check, but the
sign-off command refused the two flags together, so S8 came from a second
`make signoff` with `--release` alone on the same build folder, which
rebuilt nothing, and the figures were recorded by a run of their own (S9,
also SIGNOFF PASS).

### Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Every figure comes from R1 on the extracted final
layout; the sign-off figures are those of its sign-off run S8
(`runs/signoff.csv`). SRAM paths and power rest on abstract macro models
and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | R1, S8 bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | R1, S8 bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | +53.7 ps | R1, S8 |
| Hold, func | >= 0 | +5.3 ps at FF (`u_fill_queue.b_data[69]` to a data macro input), +20.1 ps at SS | R1, S8 |
| Hold, shift | >= 0 | +5.3 ps at FF, the same path; every scan input met | R1, S8 |
| Clock insertion delay | <= 350 ps | 274.9 to 330.6 ps at SS | R1, `make clock_report` |
| Clock skew within clk | <= 80 ps | 55.7 ps at SS, 38.6 ps at FF | R1, `make clock_report` |
| Clock slew, every tree pin | <= 60 ps | 53.6 ps at SS, 47.0 ps at FF | R1, `make clock_report`, S8 electrical |
| Hold buffers | < 10% of cell area | 8.13% | R1, `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 12.85% (TT, estimate) | R1, `make check-power` |
| Routing overflow | 0 | 0 | R1 global route |
| Detailed route violations | 0 | 0 | R1, after the ECO route |
| SLVT cells | <= 35% | 0% (LVT only) | R1, `make check-targets` |
| Outline | 2:1 at 52% start | 333.18 x 166.59 um (55,504 um2), 51.9% at start | R1, S8 die_aspect and die_area_um2 goals |
| Placed cells | 50,000 planned, at detailed placement | 50,740 after detailed placement; 59,659 on the final layout (`placed_cells`): 46,771 logic, 4,399 repair buffers, 1,685 clock tree cells, 6,802 hold buffers, 2 ties | R1, S8, `make cell_breakdown` |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.15% on VSS (estimate) | R1, S8 |
| Max slew and capacitance | Liberty and SDC limits | pass | R1, S8 |
| DRC, routing, LVS | clean | pass; the DRC deck's 258 rules ran on a draw of 116 of the die's 578 windows with no judged marker | R1, S8 |
| Signal layers | M1 to M7 | M1 to M7 | R1 |

### Hand-off views

The views for the core's integration are written from the final layout of
R1. The LEF and the two Liberty files under `views/` are the ones that R1
built, and the sign-off command's `rebuilt` check requires them to equal
the views of each whole sign-off run.

    make views RUN=R1 FLOW_COMMIT=735a3d1        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/ucf/views
    make port_budgets RUN=R1 FLOW_COMMIT=735a3d1 # the models' worst port arcs against their budgets
    make clock_report RUN=R1 FLOW_COMMIT=735a3d1 # clock arrival, skew and slew, tables in build/ucf/reports
    make cell_breakdown                          # placed cells by kind and adding stage, in build/ucf/reports

The run's name is written into the views and the tables.
`doc/integration.rst` describes the views, the pins, the supply, the clocks
and the port budgets.

### Open weaknesses

Nothing is open in `signoff/pending`. These weaknesses stay, with their
figures in `runs/release.rst`, section 7:

- Hold at FF has 5.3 ps of margin on a data macro input and 5.4 ps on
  `lk_addr[28]` (R1, S8), the ECO's margin less what the sign-off
  extraction reads below the flow's.
- The sign-off DRC deck ran on a draw of 116 of the die's 578 windows (R1,
  S8 and S9); the draws of seeds 1 and 2 ran on P10 only.
- Sign-off mutant 14 is caught by the own gate check only, and mutant 8 of
  seed 2 by the own reset runs from random starts only (R1); the sign-off
  mutant check lists both as survivors of their draws (S8: 29 of 30 and
  20 of 20 in control logic, seed 0).
- SRAM timing, idle power (TT, 12.85% in R1) and IR drop (2.20% in R1, S8)
  rest on abstract macro models and are estimates.
- The clock report and the port budgets are made at SS and FF only, and pin
  sides are checked on the placed database only.
- Not run: a second release run from an empty build folder with
  `--release` alone; the release run R1 is two `make signoff` calls on one
  build folder (section above).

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
| `runs/` | run table, run records and pictures |

## Status

Closed: specification and review table, reference model, full RTL at
W = 10 (depth set at e194b4d on the sign-off command's placed cell count),
testbench of twelve runs, the own gate check (idle rule of the fill gates,
every gate on in reset) that catches sign-off mutant 14, the reset runs from
random starts that catch mutant 8 of seed 2, constraints for func and shift
with the clock slew limit, and the release run R1 of release 1.0 from one
clean checkout: scan chains that flush through all 32 chains on the final
netlist, a clock tree within the latency, skew and slew limits at SS and FF
in both modes, global and detailed routing with no overflow or violation, an
ECO stage that repairs clock slew, extracts again and repairs hold to its
5 ps margin in both modes, fill, GDS, hand-off views and a whole `signoff
run --release` (S8, recorded in `runs/signoff.csv`). Open: no miss; the weaknesses above.
