# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros and 50,740 placed cells after
detailed placement (59,651 on the final layout; run P10, RTL e194b4d, flow
commit 3189703, sign-off run S7).

![Layout, run P10](runs/images/layout_p10_small.png)

*Routed layout of run P10 (flow commit 3189703), north up, drawn by
`make layout_image`. Standard cells are coloured by RTL unit and the clock
tree routing is drawn over them in black. Logic that synthesis left without
a hierarchical name takes the unit of the cells it drives. The M8 and M9
power mesh is left out.*

The block is **signed off**: its closing run P10 (`make signoff` from a
clean checkout, RTL at a window depth of 10, `runs/closure.rst`) gave
`SIGNOFF PASS ucf: 29 passed` in its whole sign-off run S7
(`runs/signoff.csv`), and every own check passed on the same layout.
`signoff/pending` is empty. The thinnest margin is hold at FF, +0.8 ps on
`lk_addr[2]`; `runs/closure.rst`, section 6, lists it with the other
weaknesses and what was not run.

## Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Figures come from run P10, the closing run
(`make signoff` from a clean checkout, RTL at W = 10, flow commit 3189703,
`runs/closure.rst`), on the extracted final layout; the sign-off figures are
those of its sign-off run S7. SRAM paths and power rest on abstract macro
models and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | P10, S7 bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | P10, S7 bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | +53.7 ps | P10, S7 |
| Hold, func | >= 0 | +0.8 ps at FF (`lk_addr[2]` to `u_lookup.l1_addr[2]`), +14.8 ps at SS | P10, S7 |
| Hold, shift | >= 0 | +0.8 ps at FF, the same path; every scan input met | P10, S7 |
| Clock insertion delay | <= 350 ps | 274.9 to 330.6 ps at SS | P10, `make clock_report` |
| Clock skew within clk | <= 80 ps | 55.7 ps at SS, 38.6 ps at FF | P10, `make clock_report` |
| Clock slew, every tree pin | <= 60 ps | 53.6 ps at SS, 47.0 ps at FF | P10, `make clock_report`, S7 electrical |
| Hold buffers | < 10% of cell area | 8.12% | P10, `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 12.85% (TT, estimate) | P10, `make check-power` |
| Routing overflow | 0 | 0 | P10 global route |
| Detailed route violations | 0 | 0 | P10, after the ECO route |
| SLVT cells | <= 35% | 0% (LVT only) | P10, `make check-targets` |
| Outline | 2:1 at 52% start | 333.18 x 166.59 um (55,504 um2), 51.9% at start | P10, S7 |
| Placed cells | 50,000 planned | 50,740 after detailed placement, 59,651 on the final layout (`placed_cells`) | P10, S7 |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.15% on VSS (estimate) | P10, S7 |
| Max slew and capacitance | Liberty and SDC limits | pass | P10, S7 |
| DRC, routing, LVS | clean | pass; the DRC deck's 258 rules ran on a draw of 116 of 578 windows, 0 markers; two more draws (seeds 1 and 2) also pass, so at most 348 windows were checked | P10, S7 |
| Signal layers | M1 to M7 | M1 to M7 | P10 |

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

    make views RUN=P10 FLOW_COMMIT=3189703        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/ucf/views
    make port_budgets RUN=P10 FLOW_COMMIT=3189703 # the models' worst port arcs against their budgets
    make clock_report RUN=P10 FLOW_COMMIT=3189703 # clock arrival, skew and slew, tables in build/ucf/reports

The run's name is written into the views and the tables. The LEF and the
two Liberty files under `views/` are committed copies from run P10, and every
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

Closed: specification and review table, reference model, full RTL at
W = 10 (depth set at e194b4d on the sign-off command's placed cell count),
testbench of twelve runs (all pass, coverage 99.1% of lines and 98.9% of
branches, mutants 29 of 30 and 20 of 20 in control logic in sign-off run S7
of P10, RTL e194b4d, flow commit 3189703; seeds 1 and 2 at W = 10 in `runs/mutants.rst`), the own gate idle
check that catches mutant 14, constraints for func and shift with the clock
slew limit, and run P10 from a clean checkout: scan chains that flush
through all 32 chains on the final netlist, a clock tree within the
latency, skew and slew limits at SS and FF in both modes with the leaf
gates' padding below the gates, global and detailed routing with no
overflow or violation, an ECO stage that repairs clock slew, extracts again
and then repairs shift hold at the scan inputs and setup and hold, fill,
GDS, hand-off views and a whole `signoff run` (S7, recorded in
`runs/signoff.csv`) that passes.

Open: no miss. Weaknesses and items not run stand in `runs/closure.rst`,
section 6: hold at FF with 0.8 ps of margin (P10, S7), the DRC deck on a draw of the
die's windows, mutant 14 caught by the own check only and mutant 8 of seed 2
surviving.
