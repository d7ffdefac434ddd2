# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros and 50,740 placed cells after
detailed placement (run P8).

![Layout, run P7](runs/images/layout_p7_small.png)

*Routed layout of run P7 (flow commit 49cf67a), north up, drawn by
`make layout_image`. Standard cells are coloured by RTL unit and the clock
tree routing is drawn over them in black. Logic that synthesis left without
a hierarchical name takes the unit of the cells it drives. The M8 and M9
power mesh is left out.*

The block is **not signed off**. Its latest full pass (run P7) reached GDS
and a whole `signoff run` (S5) in which every check but slack passes:
setup and hold are met in func at every corner, and shift hold misses on
two scan input paths by up to 10.0 ps at SS. The miss stands in
`signoff/pending` and in `runs/second_pass.rst`. The RTL was frozen at
commit 44331bb, and P7 was made from it at a window depth of 8. Commit
e194b4d has since set the depth to 10 (`runs/trial_synthesis.rst`), and
that RTL has been taken to detailed placement only (run P8).

## Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Figures come from run P7 (RTL 44331bb, flow of
commit 49cf67a, `runs/second_pass.rst`) on the extracted final layout unless
the row says otherwise; the sign-off figures are those of run S5. SRAM paths and power rest on abstract macro models and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | met | P7, signoff |
| Hold, func, FF | >= 0 | met | P7, signoff |
| Hold, shift | >= 0 | -10.0 ps at SS, -5.0 ps at FF, 2 endpoints (scan_in[10]) | P7, signoff |
| Clock insertion delay | <= 350 ps | 247.0 to 291.4 ps at SS | P7, `make clock_report` |
| Clock skew within clk | <= 80 ps | 44.4 ps at SS, 33.9 ps at FF | P7, `make clock_report` |
| Clock pin slew | <= 60 ps | met at register pins (sign-off clocks check); 54 tree buffer inputs up to 85.4 ps at SS | P7, signoff and `make clock_report` |
| Hold buffers | < 10% of cell area | 8.56% | P7, `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 13.15% (TT, estimate) | P7, `make check-power` |
| Routing overflow | 0 | 0 | P7 global route |
| Detailed route violations | 0 | 0 | P7, after the ECO route |
| SLVT cells | <= 35% | 0% (LVT only) | P7 |
| Outline | 2:1 at 52% start | 331.56 x 165.78 um, 52.1% at start | P5 to P7 |
| Placed cells | 50,000 planned | 57,506 on the final layout (placed_cells, W = 8) | P7, signoff |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.18% on VSS (estimate) | P7, signoff |
| Max slew and capacitance | Liberty limits | pass | P7, signoff |
| DRC, routing, LVS | clean | pass (deck on 116 of 578 windows) | P7, signoff |
| Signal layers | M1 to M7 | M1 to M7 | P7 |

## Use

The tools are the machine's: OpenROAD, Yosys, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off and is needed for the tests.

    make test          # the test command: bench, coverage and mutants, four-state simulation, flow to placement, floorplan check, early sign-off
    make detail_place  # synthesis and every stage up to detailed placement, in build/ucf
    make gds           # clock tree, global and detailed route, ECO, fill and GDS
    make views         # hand-off views in build/ucf/views: GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC
    make clock_report  # clock latency, skew and slew on the final layout, tables in build/ucf/reports
    make signoff       # every own check on the final layout, then the whole signoff run
    python3 model/gen_cases.py   # regenerate the testbench vectors from the reference model

`build/` may be a link to a cache folder. Each stage saves a database and
reruns only when the content of its inputs changes.

## Hand-off

The views for the core's integration are written from the final layout.

    make views RUN=P7 FLOW_COMMIT=49cf67a         # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/ucf/views
    make port_budgets RUN=P7 FLOW_COMMIT=49cf67a  # the models' worst port arcs against their budgets
    make clock_report RUN=P7 FLOW_COMMIT=49cf67a  # clock arrival, skew and slew, tables in build/ucf/reports

The run's name is written into the views and the tables. The LEF and the
two Liberty files under `views/` are committed copies from run P7, and every
whole sign-off run requires them to equal the ones that it has just built,
so they are copied from `build/ucf/views` and committed after each run that
is handed off. `doc/integration.rst` describes the views, the pins, the
supply, the clocks and the port budgets.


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

Closed: specification and review table, reference model, full RTL at W = 10
(frozen at 44331bb, depth set at e194b4d), testbench of twelve runs (all
pass, mutants within the bars, coverage 99.0% of lines and 98.8% of
branches), constraints for func and shift, and placement with the
replacement state beside the tag macros (+76.8 ps at W = 10, run P8). Run
P7, at W = 8, also closed scan chains that flush in simulation on the final
netlist, a clock tree with leaf clock gates that meets the latency and skew
limits, global and detailed routing with no overflow or violation, fill,
GDS, hand-off views, and a whole `signoff run` (recorded in
`runs/signoff.csv`). On the final layout the sign-off command passes, among
others, equivalence with the synthesized netlist and the RTL, structure,
crossings, gatesim, power, grid, macros, routing, drc and lvs.

Open: shift hold on two scan input paths (-10.0 ps at SS), which the flow's
scan hold repair at global route left because it also saw spurious scan_en
paths that it could not repair (RSZ-0064); and the own clock report's slew
limit of 60 ps at every pin of the tree, which 54 buffer inputs exceed (up to
85.4 ps at SS; no register clock pin is over). `signoff/pending` lists the miss
with its figure, and `runs/second_pass.rst` gives the causes and the fixes.
