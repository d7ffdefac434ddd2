# Boerne-UCF

Boerne-UCF is the micro-op cache and fusion fill unit of one server core. It
takes one decode group of six micro-ops per cycle, fuses compare-branch,
page-add, shift-ALU and constant-build sequences across two groups, packs
lines of six slots into a 256-set, 4-way cache of 384-bit lines, and serves
one fetch-address lookup per cycle to rename. It is one flat ASAP7 block,
`ucf`, at 900 MHz, with 22 SRAM macros, 333.18 x 166.59 um (run R9,
flow commit 61098ed).

![Layout of release 1.4](runs/images/layout_r9_small.png)

*Routed layout of release 1.4 (run R9, flow commit 61098ed), north up, drawn
by `make layout_image`: cells coloured by RTL unit, spare cells in green,
clock routing in black, the M8 and M9 power mesh left out.*

## Targets of release 1.4

Release 1.4 is run R9, flow commit 61098ed built from an empty build folder
at twelve threads, views committed, then `make signoff` (`runs/release_1_4.rst`).
Sign-off figures come from its sign-off run S27 (`SIGNOFF PASS`; the
release run S28 with `--release` passed too), the
others from the own checks that `make signoff` runs beside it. SRAM timing,
power and IR drop rest on abstract macro models and are estimates.

| Target | Limit | R9 (release 1.4) | Source |
|---|---|---|---|
| Decode groups, lines out per cycle | 1.0, 1.0 | 1.0, 1.0 | S27 bench |
| Setup, func, SS | WNS >= 0 | +56.6 ps | S27 |
| Hold, func and shift | >= 0 | +3.4 ps at FF in func and shift; at SS +11.7 ps (func), +8.8 ps (shift) | S27 |
| Clock latency, clk, func and shift | <= 350 ps | 266.7 to 318.4 ps at SS, 170.9 to 209.9 ps at FF | `make clock_report` |
| Clock skew, clk, func and shift | <= 80 ps | 51.7 ps at SS, 39.0 ps at FF | `make clock_report` |
| Clock slew, every tree pin, func and shift | <= 60 ps | 52.4 ps at SS, 43.7 ps at FF | `make clock_report` |
| Data slew, every pin, SS and FF | Liberty's, 320 ps | within the limit | S27 `electrical` |
| Hold buffers | <= 5% of cell area | 3.14% (2,545) | `make check-targets` |
| Hold buffers serving scan inputs | <= 1,000 | 139 | `make check-targets` |
| Standard-cell power, TT, full load | below 24.0068 mW | **25.3332 mW, extracted: miss** | `make check-power` |
| Standard-cell power, TT, idle | <= 15% of full load | 13.64%, extracted | `make check-power` |
| Static IR drop | <= 3% per rail | 2.20% | S27 |
| Overflow, route violations, DRC, LVS | 0, clean | 0, clean (116 of 578 DRC windows) | S27 |
| SLVT cells | <= 35% | 0% | `make check-targets` |
| Die | 55,400 to 55,610 um2, 2:1 | 55,504 um2, 2.000 | S27 goals |
| Placed cells | about 50,000 | 56,597 | `make check-targets` |
| Spare cells | 1% to 3% of cell area, logic within 40 um | 1,331, 1.74%, farthest logic cell 34.9 um | `make check-spares` |
| LEF PIN sections | equal to release 1.0's | equal, 1,157 signal pins (`PINS EQUAL`) | `make pins-r1` |
| Port arcs | within budget at SS and FF | every arc fits | `make port_budgets` |

The full-load power misses its goal (25.3332 mW on R9, flow commit
61098ed, against below 24.0068 mW, which release 1.0 read on placement
parasitics of R1) and stands in
`signoff/pending`, so `make signoff` ends with `failed: check-power` while
the sign-off command passes. Hold at FF on R9 has 3.4 ps by the sign-off
extraction (S27) against the flow's 5.3 ps.

## Release 1.4

Release 1.4 extracts the ECO's settled result once more and mends data net
slew on it (flow commit 61098ed; Boerne-UCF design specification,
section 11). On release 1.3's base layout (R8) the ECO's settle session
had put a BUFx24 ahead of 128 loads and saved its result unextracted, and
`make signoff` failed `electrical` on 29 of those loads at up to 336.9 ps
at FF against 320 ps (sign-off run S25); release 1.3 mended them only in
metal (E5). The ECO slew stage (`flow/eco_slew.tcl`) reads every data pin
at SS and FF on the extracted result, and each net with a pin within 10%
of its limit gets its far loads behind a new buffer. On R9 (flow commit
61098ed) it took three nets, and the final extraction read no pin over its limit, with setup at
SS from +39.8 ps (R8, S25) to +56.6 ps (S27).

## Release 1.3

Release 1.3 holds a `CTRL` sweep command that is written while the
previous request's handshake is open, where release 1.2 dropped it
(Boerne-UCF interface specification, sections 8 and 9; RTL commit
69fc47e). The testbench's `sweep` run writes such commands in four rounds
and fails on the RTL before that commit. It adds spare cells to the base
layers and a metal-only ECO stage, so that a change of a few tens of gates
can be made in the metal layers alone (Boerne-UCF design specification,
section 16): the flow places clusters of 27 or 29 spare cells after the
placement repair until every logic cell lies within 40 um of a complete
cluster, `make check-spares` counts them by master and place at every
stage, and `make eco_metal` applies a patch of taken spares and changed
connections to a released database, routes only the changed nets and fails
if any cell differs from the base. Sign-off of such a layout adds the
command's `[frozen]` check (`signoff/ucf_eco.toml`). The free registers'
clock leaves hang on the gate tree (flow commit 617f3b8), `make
check-power` reads a routed layout with its own extraction (3ed2e5c), the
core keeps release 1.0's 601 rows (1be6404) and every signal pin keeps its
place in release 1.0's abstract (05cb06b).

The metal-only trial patches `tests/cases/eco/trial_rebuffer.patch` and
`trial_slew.patch` name cells and nets of trials T7 and T8: they run on the
layout that commit b85b8b8 builds (T8), and no other layout, build step or
CI run uses them. On T8's layout the first signed off so (run E4, sign-off
run S23, `SIGNOFF PASS`). `tests/cases/eco/r8_slew.patch` is release 1.3's
own change, made on R8's layout.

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
`views/` are R9's, and `doc/integration.rst`
describes them with the pins, supply, clocks, spare table and port budgets.

## Releases

Each release is rebuilt from a clean checkout of its commit with an empty
build folder. Its record under `runs/` gives the run, its stage times and
its figures. Release 1.3's run R8 and release 1.4's run R9 made their views
first and committed them, then ran `make signoff`, since the record of
figures had to be written before the release sign-off.

| Release | Commit | Run | Change | Rebuild |
|---|---|---|---|---|
| 1.0 | 4769115 | R1 | first release (`runs/release.rst`) | `make signoff RUN=R1 FLOW_COMMIT=735a3d1 SIGNOFF_ARGS=--release` |
| 1.1 | b30e1be | R3 | scan chains stitched in tree order, 139 scan hold buffers (R3) against 4,444 (R1) (`runs/release_1_1.rst`) | `make signoff RUN=R3 FLOW_COMMIT=877f2a7 SIGNOFF_ARGS=--release` |
| 1.2 | cbe34a9 | R4 | a buffer on every scan link over 20 um and a settle round in the ECO, setup at SS back to +51.8 ps (R4, S17) from +12.3 ps (R3, S15) (`runs/release_1_2.rst`) | `make signoff RUN=R4 FLOW_COMMIT=dd5d957 SIGNOFF_ARGS=--release` |
| 1.3 | af5e408 | R8, E5 | held `CTRL` sweep command, spare cells and a metal-only ECO stage, power read on the extracted layout, release 1.0's outline and pins kept (`runs/release_1_3.rst`) | `make views RUN=R8 FLOW_COMMIT=06d4189`, then `make eco_metal BASE=build/ucf PATCH=tests/cases/eco/r8_slew.patch ECO_BUILD=build/e5` and `signoff run signoff/ucf_eco.toml -D base=build/ucf -D eco=build/e5 --release` |
| 1.4 | 5db7acb | R9 | the ECO's settled result extracted once more and data net slew mended on it at SS and FF, `electrical` passed by the flow itself (`runs/release_1_4.rst`) | `make signoff RUN=R9 FLOW_COMMIT=61098ed SIGNOFF_ARGS=--release` |

## Open weaknesses

`signoff/pending` lists the full-load power (25.3332 mW on R9, flow commit
61098ed, against the goal of below 24.0068 mW).

- Hold at FF on R9 is +3.4 ps by the sign-off extraction (S27), against
  +5.3 ps by the flow's (flow commit 61098ed), the ECO's 5 ps margin.
- The ECO slew stage places and sizes its buffers by a rule (Boerne-UCF
  design specification, section 11), and only the final extraction reads
  their result; a net whose every load is as far as its listed ones is
  left as it is. On R9 no net was, and the final extraction read no pin
  over its limit.
- The ECO's settle session repairs slew on nets that it sees without
  parasitics; the ECO slew stage reads what it left. Why the settle
  session's repair made a BUFx24 with 128 loads on R8 and R9 was not read
  in the resizer's code.

- On runs R6 and R7 the ECO's settle session stopped with a resizer error
  (RSZ-0074) on a net whose stored guides gave a tree to 1 of its 24
  loads; from flow commit 76c7acd such an error leaves the repair
  session's database standing. Its cause was not read in the resizer's
  code. On R8 and R9 the settle session ran to its end.
- The sign-off command allows twelve bench runs, and the bench has twelve,
  so the held-command rounds are part of the `sweep` run rather than a run
  of their own.
- Sign-off mutant 14 is caught only by the own gate check (R4: S17; the
  RTL's mutant draws were last run at commit 9131f70).
- The DRC deck ran on the default draw of 116 of the die's 578 windows on
  R9 (S27); the draws of seeds 1 and 2 were not run.
- The clock report and the port budgets were not run at TT (SS and FF
  only), and pin sides are checked on the placed database only.
- SRAM timing, power and IR drop rest on abstract macro models and are
  estimates.
- R9's ECO repair session routed every net again (flow commit 2d5c9ae);
  why the router does so once pin access is computed again was not read
  in its code.
- The byte-for-byte GDS rebuild with zeroed dates (flow commit 6022491) has
  not been shown, and R9 has not been rebuilt from its commit.
- CI takes more than 20 minutes: `.ci/run` on a clean clone of fb30e78
  passed in 21.0 minutes, its first part beside sign-off run S28.
