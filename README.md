# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros, 333.18 x 166.59 um (run R4,
commit cbe34a9).

![Layout of release 1.2](runs/images/layout_r4_small.png)

*Routed layout of release 1.2 (run R4, commit cbe34a9), north up, drawn by `make
layout_image`: cells coloured by RTL unit, clock routing in black, the M8
and M9 power mesh left out.*

## Targets of release 1.2

Release 1.2 is commit cbe34a9, built and signed off by run R4 in one call
from an empty build folder (`runs/release_1_2.rst`). Sign-off figures come
from its sign-off step S17 (`SIGNOFF PASS` with `--release`), the others from
the own checks that R4's `make signoff` ran. SRAM timing, power and IR drop
rest on abstract macro models and are estimates.

| Target | Limit | R4 (release 1.2) | Source |
|---|---|---|---|
| Decode groups, lines out per cycle | 1.0, 1.0 | 1.0, 1.0 | S17 bench |
| Setup, func, SS | WNS >= 0 | +51.8 ps | S17 |
| Hold, func and shift | >= 0 | +5.0 ps at FF, +21.5 ps at SS | S17 |
| Clock latency, clk, func and shift | <= 350 ps | 281.7 to 332.4 ps at SS, 178.3 to 218.5 ps at FF | `make clock_report` |
| Clock skew, clk, func and shift | <= 80 ps | 50.7 ps at SS, 40.2 ps at FF | `make clock_report` |
| Clock slew, every tree pin, func and shift | <= 60 ps | 54.1 ps at SS, 47.0 ps at FF | `make clock_report` |
| Hold buffers | <= 5% of cell area | 3.36% (2,676) | `make check-targets` |
| Hold buffers serving scan inputs | <= 1,000 | 138 | `make check-targets` |
| Standard-cell power, TT, full load | below 24.0068 mW | 23.7351 mW, placement parasitics | `make check-power` |
| Standard-cell power, TT, idle | <= 15% of full load | 13.14%, placement parasitics | `make check-power` |
| Static IR drop | <= 3% per rail | 2.20% on VDD, 2.15% on VSS | S17 |
| Overflow, route violations, DRC, LVS | 0, clean | 0, clean | S17 |
| SLVT cells | <= 35% | 0% | `make check-targets` |
| Die | 55,400 to 55,610 um2, 2:1 | 55,504 um2, 2.000 | S17 goals |
| Placed cells | about 50,000 | 55,743 (50,740 at detailed placement) | S17, `make cell_breakdown` |
| LEF PIN sections | equal to release 1.0's | equal, 1,159 pins | `make pins-r1` |
| Port arcs | within budget at SS and FF | every arc fits | `make port_budgets` |

## Next release: 1.3

Release 1.3 holds a `CTRL` sweep command that is written while the
previous request's handshake is open, where release 1.2 dropped it
(Boerne-UCF interface specification, sections 8 and 9; RTL commit
69fc47e). The testbench's `sweep` run writes such commands in four rounds
and fails on the RTL before that commit. Release 1.3 also adds spare cells to the base layers and a metal-only ECO stage,
so that a change of a few tens of gates can be made in the metal layers
alone (Boerne-UCF design specification, section 16). The flow places 50
clusters of 27 or 29 spare cells after the placement repair, and every
logic cell lies within 40 um of a complete cluster. `make check-spares`
counts them by master and place at every stage, and `make eco_metal`
applies a patch of taken spares and changed connections to a released
database, routes only the changed nets and fails if any cell differs from
the base. Sign-off of such a layout adds the command's `[frozen]` check
(`signoff/ucf_eco.toml`); on T8's layout a trial patch that takes one
spare buffer signed off so (run E4, sign-off run S23, `SIGNOFF PASS`).

Release 1.3 has not been built, and no layout of the current RTL has
reached its final database. Run R5 (`runs/run_r5.rst`) took the held
sweep command through detailed routing and was stopped in its ECO: with
the L1 flops beside their west pins, the clock tree builder's tree of the
free registers put its east branches 410.5 ps late at SS, and every other
branch was padded up to them. Commit 617f3b8 feeds those registers from
the gate tree instead; on R5's placement its tree stage reads the latest
register branch at 351.6 ps and an SRAM branch at 362.4 ps on placement
parasitics, against the 350 ps limit, and it has not been routed.

Trial T8 is the candidate of the RTL before 69fc47e (flow commit ede3350
on a checkout of 449a144, rebuilt by `make gds` at commit b85b8b8,
`runs/trial_t8.rst`). Its final layout passed every own check and every
sign-off check but `rebuilt` (sign-off run S22, against release 1.2's
views), beside R4:

| Figure | Goal | T8 (S22, own checks) | R4 (S17) |
|---|---|---|---|
| Setup, func, SS | >= +50 ps | +56.9 ps | +51.8 ps |
| Hold at FF, func and shift | >= 5 ps | +5.4 ps, +5.4 ps | +5.0 ps |
| Standard-cell power, TT, full load | below 24.0068 mW | 23.3025 mW | 23.7351 mW |
| Idle power | <= 15% of full load | 13.03% | 13.14% |
| Clock latency, skew, slew at SS (func and shift) | <= 350, 80, 60 ps | 255.8 to 316.2, 60.4, 56.1 ps | 281.7 to 332.4, 50.7, 54.1 ps |
| Clock latency, skew, slew at FF (func and shift) | <= 350, 80, 60 ps | 163.2 to 202.0, 38.8, 44.9 ps | 178.3 to 218.5, 40.2, 47.0 ps |
| Hold buffers, of them on scan inputs | <= 5%, <= 1,000 | 3.18% (2,574), 104 | 3.36% (2,676), 138 |
| Spare cells | 1% to 3% of cell area | 1,360, 1.79%, farthest logic cell 34.8 um | none |
| Placed cells | about 50,000 | 56,750 (52,100 at detailed placement) | 55,743 (50,740) |
| LEF PIN sections, port arcs | release 1.0's, within budget | equal, every arc fits | equal, every arc fits |

The views under `views/` are T8's, written again under the name R5 of flow
ede3350, so their RTL predates the held sweep command. Run T9, the flow of
commit d7f6998 from an empty build folder, gave T8's databases byte for
byte up to the ECO's repair session. The metal-only trial patches
`tests/cases/eco/trial_rebuffer.patch` and `trial_slew.patch` name cells
and nets of T7's and T8's layouts: they run on the layout that commit
b85b8b8 builds (T8), and no other layout, build step or CI run uses them.

`make check-power` reads a routed database with the extraction written
beside it, and a placed one with placement estimates, and prints which it
used (from commit 3ed2e5c). The power figures of R4 and T8 above were read
on placement parasitics. On R5's detailed route the extracted figures are
27.6574 mW at full load and 15.51% idle, against 26.0358 mW and 14.47% on
placement parasitics of the same database, so both power targets are
listed as misses in `signoff/pending`. That route carries R5's tree fault,
and no final layout of the current RTL has been measured.

## Build, test and use

The tools are the machine's: OpenROAD, Yosys, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off and is needed by the tests.

    make test          # the test command: bench, coverage, mutants, gate and reset checks, flow to placement, early sign-off
    make gds           # every stage from synthesis to the final GDS, in build/ucf
    make views         # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/ucf/views
    make clock_report  # clock arrival, skew and slew by interface and SRAM pin, tables in build/ucf/reports
    make port_budgets  # the timing models' worst port arcs against their budgets
    make signoff       # views, then every own check on the final layout beside the whole sign-off run
    make eco_metal BASE=build/ucf PATCH=FILE ECO_BUILD=build/eco   # metal-only change of a final layout

`build/` may be a link to a cache folder. Each stage saves a database and
reruns only when the content of its inputs changes. The views under
`views/` are T8's (above), and `doc/integration.rst`
describes them with the pins, supply, clocks, spare table and port budgets.

## Releases

Each release is rebuilt by one call from a clean checkout of its commit
with an empty build folder. Its record under `runs/` gives the run, its
stage times and its figures.

| Release | Commit | Run | Change | Rebuild |
|---|---|---|---|---|
| 1.0 | 4769115 | R1 | first release (`runs/release.rst`) | `make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS=--release` |
| 1.1 | b30e1be | R3 | scan chains stitched in tree order, 139 scan hold buffers (R3) against 4,444 (R1) (`runs/release_1_1.rst`) | `make signoff RUN=R3 FLOW_COMMIT=877f2a7 SIGNOFF_ARGS=--release` |
| 1.2 | cbe34a9 | R4 | a buffer on every scan link over 20 um and a settle round in the ECO, setup at SS back to +51.8 ps (R4, S17) from +12.3 ps (R3, S15) (`runs/release_1_2.rst`) | `make signoff RUN=R4 FLOW_COMMIT=dd5d957 SIGNOFF_ARGS=--release` |

## Open weaknesses

`signoff/pending` lists idle power (15.51%) and full-load power
(27.6574 mW), both read on extracted parasitics of R5's detailed route.

- The held sweep command is in the RTL and the testbench but in no
  finished layout. Release 1.2's layout and T8's drop such a command.
- The clock tree change of commit 617f3b8 was run only to the end of the
  tree stage, on R5's and on T8's placements (`runs/run_r5.rst`,
  section 3). On R5's placement an SRAM branch reads 362.4 ps there,
  above the 350 ps latency limit.
- The sign-off command allows twelve bench runs, and the bench has twelve,
  so the held-command rounds are part of the `sweep` run rather than a run
  of their own.

- Hold at FF has 5.0 ps of margin (R4, S17), the ECO's margin, against
  5.3 ps in R1 (S8) and 5.8 ps in R3 (S15).
- Clock latency at SS reaches 332.4 ps (R4, `make clock_report`) against
  the 350 ps limit.
- Setup at SS is +51.8 ps (R4, S17), 1.9 ps below R1's +53.7 ps (S8), on
  the same tag macro read path.
- Sign-off mutant 14 is caught only by the own gate check, and mutant 8 of
  seed 2 only by the own reset runs from random starts (R4: S17, and the
  seed 2 draw beside it).
- The DRC deck ran on three draws of 116 of the die's 578 windows on R4's
  layout (S17 and the seed 1 and 2 draws), so at most 348 windows were
  checked; the rest were not run.
- The clock report and the port budgets were not run at TT (R4: SS and FF
  only), and pin sides are checked on the placed database only.
- SRAM timing, power and IR drop (2.20%, R4, S17) rest on abstract macro
  models and are estimates.
- A layout run takes about 5.3 hours at eight threads, 170 minutes of
  them in the ECO (T8), since from flow commit 2d5c9ae the ECO's repair
  session routes every net again (66 minutes on T8): the route of its
  touched nets alone had left 101 markers on T8 (`runs/trial_t8.rst`,
  section 4). Why the router routes every net once pin access is computed
  again was not read in its code.
- The ECO clock session on T8 undid its one resize, whose route left a
  short, and kept the routed database, with that net at 56.5 ps at SS.
- The byte-for-byte GDS rebuild with zeroed dates (flow commit 6022491) has
  not been shown: T8's GDS was streamed without it.
- The metal-only stage has signed off on the candidate T8 (run E4, S23,
  `SIGNOFF PASS` with `[frozen]`, 0 cells changed, 3 nets routed again)
  and on T7 (E3, S21), not yet on a release layout.
- CI takes more than 20 minutes. `make test` runs the flow beside the RTL
  checks since commit 33560af. `.ci/run` on a clean clone passed in 29
  minutes on commit b58e607 beside trials T9 and E4 and two DRC draws, in
  26.2 minutes on 26a7491 beside one eight-thread flow session, and in 25.7
  minutes on 85dabfc. Its time on an idle machine was not measured.
