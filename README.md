# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with about 49,000 placed cells and 22 SRAM macros.

![Placement, run P3](runs/images/placed_w8.png)

The block is **not signed off**. Placement meets timing (run P3). The first
clock tree and global route (run P4) miss the insertion, skew and FF hold
targets, and detailed routing, GDS and a whole sign-off run are open. The
open items stand in `signoff/pending`.

## Targets and results

The targets are the specification's (`signoff/ucf.limits.toml`,
`doc/specification.rst`). Figures come from run P3 at commit 101d7d4 unless
the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decode groups per cycle | 1.0 | 1.0 | bench, test=workload |
| Lines out per cycle | 1.0 | 1.0 | bench, test=workload |
| Setup, func, SS, clk 1.111 ns | WNS >= 0 | +24.1 ps (placed, ideal clocks) | P3 |
| Setup at SS after global route | WNS >= 0 | +0.9 ps (global-route parasitics) | P4, bf7ff08 |
| Hold at FF | >= 0 | -65.0 ps (after the tree) | P4, bf7ff08 |
| Clock insertion delay | <= 350 ps | 145 to 380 ps at SS (placement parasitics) | P4, bf7ff08 |
| Clock skew within clk | <= 80 ps | about 235 ps | P4, bf7ff08 |
| Hold buffers | < 10% of cell area | 6.54%, repair unfinished | P4, bf7ff08 |
| Idle standard-cell power | <= 15% of full load | 7.07% (TT, placed, estimate) | P3, `make check-power` |
| Routing overflow | 0 | 0 at global route | P4, bf7ff08 |
| SLVT cells | <= 35% | 0% (LVT only) | P3 |
| Outline | 2:1 at 52% start | 332.10 x 166.05 um, 51.9% | P3 |
| Placed cells | 50,000 planned | 48,845 | P3 |
| Static IR drop | <= 3% per rail | not yet measured | |
| Signal layers | M1 to M7 | M1 to M7 set | flow settings |

## Use

The tools are the machine's: OpenROAD, Yosys, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, KLayout and the `signoff` command, which is the
project's sign-off and is needed for the tests.

    make test          # the test command: bench with mutants, flow to placement, floorplan check, early sign-off
    make detail_place  # synthesis and every stage up to detailed placement, in build/ucf
    make global_route  # clock tree, its repair in both modes, and global route
    make check-targets check-power scan-shift four-state   # the project's own target checks
    python3 model/gen_cases.py   # regenerate the testbench vectors from the reference model

`build/` may be a link to a cache folder. Each stage saves a database and
reruns only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/`, `models/` | SystemVerilog RTL and the macro simulation models |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | self-checking testbench and its pending list |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and pictures |

## Status

Closed: specification and review table, reference model, full RTL at W = 8,
testbench of twelve runs (all pass, mutants within the bars, coverage 99.0%
of lines and 98.8% of branches), constraints for func and shift, flow
through detailed placement with placed timing met, scan chains (32, at most
293 flops) that flush in simulation, and the bench passing on the
synthesized netlist from every start that sign-off draws.

Open: the replacement flops are not yet beside the tag macros (two fence
attempts made global placement diverge); a clock tree that meets 350 ps and
80 ps; hold at FF; detailed routing, fill, GDS and a whole `signoff run`; the
clock report on a final layout; ECO stage; hand-off views (LEF, Liberty,
SPEF, clock report). The own scripts for the four-state reset simulation,
scan shift, hold-buffer area, SLVT share and idle power exist and pass on the
placed design; they still have to run on the final layout.
