#!/usr/bin/env bash
# ============================================================================
# run.sh : reset runs of the testbench from random starts
# ============================================================================
#
# Usage: tests/reset_random/run.sh [PATCH]   (from any directory)
# Exit 0 on RESET RANDOM PASS, 1 otherwise. A PATCH is applied to a copy of
# the RTL first, to see the check fail on a changed design.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${RESET_RANDOM_OUT:-build/reset_random}
jobs=${RESET_RANDOM_JOBS:-4}
seeds=${RESET_RANDOM_SEEDS:-1 2 3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out/runs"

# 12 data, 4 tag and 6 fill queue macros
macros=22

fail() {
  echo "FAIL  $1"
  echo "RESET RANDOM FAIL"
  exit 1
}

[[ -n ${seeds// /} ]] || fail "no seeds given"

# RTL sources
read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[[ ${#files[@]} -gt 0 ]] || fail "no RTL files in design.json"
if [[ $# -gt 0 ]]; then
  patch_file=$(realpath "$1")
  [[ -f $patch_file ]] || fail "no patch $1"
  mkdir -p "$out/rtl"
  cp --parents "${files[@]}" "$out/rtl/"
  patch -p1 -d "$out/rtl" < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "patch $1 does not apply"; }
  files=("${files[@]/#/$out/rtl/}")
fi
gates=$(cat "${files[@]}" | grep -cE '^\s*ucf_clock_gate\b' || true)
[[ $gates -gt 0 ]] || fail "no clock gate in the RTL"

# Clock gate model
# The RTL instantiates the LVT gate, and the kit ships the model under its
# RVT name only, so the RVT model is renamed into the output folder.
sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' \
  "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/icg_lvt.v" \
  || fail "no clock gate model in $flow_home"

# Build
# Every variable without an initial value, and every X that the RTL assigns,
# takes a value drawn at run time from the seed.
timeout 900 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
  --x-assign unique --x-initial unique \
  --top-module ucf_tb -Mdir "$out/obj" -o ucf_tb \
  "${files[@]}" models/*.v "$out/icg_lvt.v" tb/ucf_tb.sv \
  tests/gate_idle/ucf_gate_idle.sv tests/reset_random/ucf_reset_random.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "testbench not built"; }

# Runs
# The reset runs of design.json, each with its plusargs, the clk period and
# then a random start for each seed.
RESET_RANDOM_SEEDS=$seeds python3 - > "$out/runs.txt" <<'PY'
import json, os
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
for test in ("reset_clk", "reset_apb", "reset_min"):
    for plusargs in design["bench"]["plusargs"]:
        if "+test=%s" % test not in plusargs.split():
            continue
        for seed in os.environ["RESET_RANDOM_SEEDS"].split():
            name = ",".join(arg.lstrip("+") for arg in plusargs.split()) + ",start_seed=" + seed
            print(name, plusargs, "+period_ns=%s" % period,
                  "+verilator+rand+reset+2", "+verilator+seed+%s" % seed)
PY
for test in reset_clk reset_apb reset_min; do
  grep -q "^test=$test[,]" "$out/runs.txt" || fail "no run $test in design.json"
done

export out
xargs -P "$jobs" -L 1 bash -c \
  'timeout 120 "$out/obj/ucf_tb" "${@:2}" > "$out/runs/$1.log" 2>&1 || echo "exit $?" >> "$out/runs/$1.log"' run \
  < "$out/runs.txt" || true

# Verdict
source tests/gate_idle/verdict.sh
start='^RESET RANDOM start run [^ ]+: ([0-9]+) macros, ([0-9]+) words filled, line register (random|zero), signature ([0-9a-f]{8})$'
failures=0
declare -A signatures
while read -r name _; do
  log=$out/runs/$name.log
  test=${name%%,*}
  summary=$(grep -m1 '^RESET RANDOM start run ' "$log" || true)
  if [[ -z $summary ]]; then
    echo "FAIL  $name: the run ended without the start summary ($(tail -1 "$log"))"
    failures=$((failures + 1))
    continue
  fi
  if ! [[ $summary =~ $start ]]; then
    echo "FAIL  $name: unparsed start summary: $summary"
    failures=$((failures + 1))
    continue
  fi
  found=${BASH_REMATCH[1]}
  line=${BASH_REMATCH[3]}
  signature=${BASH_REMATCH[4]}

  # Random start
  if [[ $found -ne $macros || $line != random ]]; then
    echo "FAIL  $name: the start is not random: $found of $macros macros filled, line register $line"
    failures=$((failures + 1))
    continue
  fi
  if [[ -n ${signatures[$test:$signature]:-} ]]; then
    echo "FAIL  $name: the start is the one of ${signatures[$test:$signature]}"
    failures=$((failures + 1))
    continue
  fi
  signatures[$test:$signature]=$name

  # Testbench and gate rules
  bench=passed
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    bench=$(grep -m1 -E "^MISMATCH|^BENCH FAIL|^exit" "$log" || echo "no BENCH PASS")
  fi
  if ! gate_verdict "$log" "$gates" > "$out/runs/$name.verdict"; then
    echo "FAIL  $name: $(cat "$out/runs/$name.verdict")"
    [[ $bench == passed ]] || echo "        and the testbench failed: $bench"
    failures=$((failures + 1))
  elif [[ $bench != passed ]]; then
    echo "FAIL  $name: the testbench failed: $bench"
    failures=$((failures + 1))
  else
    echo "PASS  $name: BENCH PASS, $(cat "$out/runs/$name.verdict"), start signature $signature"
  fi
done < "$out/runs.txt"

if [[ $failures -gt 0 ]]; then
  echo "RESET RANDOM FAIL"
  exit 1
fi
echo "RESET RANDOM PASS"
