# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros and 50,740 placed cells after
detailed placement (run P9).

![Layout, run P9](runs/images/layout_p9_small.png)

*Routed layout of run P9 (flow commit 4a0257b), north up, drawn by
`make layout_image`. Standard cells are coloured by RTL unit and the clock
tree routing is drawn over them in black. Logic that synthesis left without
a hierarchical name takes the unit of the cells it drives. The M8 and M9
power mesh is left out.*

The block is **not signed off**. Its closing run P9 (`make signoff` from a
clean checkout, RTL at a window depth of 10, `runs/closure.rst`) reached GDS
and a whole `signoff run` (S6) in which every check but slack passes: hold
misses at FF by 2.5 ps on three `lk_addr` inputs, in func and shift. The
own power check also fails, with idle standard-cell power at 17.33% of full
load against 15%. Both misses stand in `runs/closure.rst`, the first also
in `signoff/pending`.

## Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Figures come from run P9, the closing run
(`make signoff` from a clean checkout, RTL at W = 10, flow commit 4a0257b,
`runs/closure.rst`), on the extracted final layout; the sign-off figures are
those of its sign-off run S6. SRAM paths and power rest on abstract macro
models and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | P9, S6 bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | P9, S6 bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | +49.6 ps | P9, S6 |
| Hold, func | >= 0 | -2.5 ps at FF, 3 endpoints (`lk_addr[47]` to `u_lookup.l1_addr[47]`); +7.4 ps at SS | P9, S6 |
| Hold, shift | >= 0 | the same 3 endpoints at FF; every scan input met | P9, S6 |
| Clock insertion delay | <= 350 ps | 278.0 to 347.9 ps at SS | P9, `make clock_report` |
| Clock skew within clk | <= 80 ps | 69.9 ps at SS, 44.2 ps at FF | P9, `make clock_report` |
| Clock slew, every tree pin | <= 60 ps | 53.3 ps at SS, 46.9 ps at FF | P9, `make clock_report`, S6 electrical |
| Hold buffers | < 10% of cell area | 8.15% | P9, `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 17.33% (TT, estimate), miss | P9, `make check-power` |
| Routing overflow | 0 | 0 | P9 global route |
| Detailed route violations | 0 | 0 | P9, after the ECO route |
| SLVT cells | <= 35% | 0% (LVT only) | P9, `make check-targets` |
| Outline | 2:1 at 52% start | 333.18 x 166.59 um (55,504 um2), 51.9% at start | P9, S6 |
| Placed cells | 50,000 planned | 50,740 after detailed placement, 59,814 on the final layout (`placed_cells`) | P9, S6 |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.15% on VSS (estimate) | P9, S6 |
| Max slew and capacitance | Liberty and SDC limits | pass | P9, S6 |
| DRC, routing, LVS | clean | pass (deck of 258 rules, 0 markers) | P9, S6 |
| Signal layers | M1 to M7 | M1 to M7 | P9 |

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

    make views RUN=P9 FLOW_COMMIT=4a0257b         # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/ucf/views
    make port_budgets RUN=P9 FLOW_COMMIT=4a0257b  # the models' worst port arcs against their budgets
    make clock_report RUN=P9 FLOW_COMMIT=4a0257b  # clock arrival, skew and slew, tables in build/ucf/reports

The run's name is written into the views and the tables. The LEF and the
two Liberty files under `views/` are committed copies from run P9, and every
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
branches, mutants 29 of 30 and 20 of 20 in control logic, all in sign-off
run S6 of P9, flow commit 4a0257b), the own gate idle
check that catches mutant 14, constraints for func and shift with the clock
slew limit, and run P9 from a clean checkout: scan chains that flush through
all 32 chains on the final netlist, a clock tree within the latency, skew
and slew limits at SS and FF in both modes, global and detailed routing with
no overflow or violation, an ECO stage that repairs shift hold at the scan
inputs and clock slew on the extracted tree, fill, GDS, hand-off views and a
whole `signoff run` (S6, recorded in `runs/signoff.csv`) in which every
check but slack passes.

Open: hold at FF on three `lk_addr` inputs (-2.5 ps), left by the ECO's
clock slew repair, and idle standard-cell power (17.33% of full load), raised
by the clock padding that the slew repeaters brought. `runs/closure.rst`
gives the causes and the next fixes, which were not run.
