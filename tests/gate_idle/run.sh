#!/usr/bin/env bash
# ============================================================================
# run.sh : clock gate idle and reset checks over every run
# ============================================================================
#
# Usage: tests/gate_idle/run.sh [PATCH]   (from any directory)
# Exit 0 on GATE IDLE PASS, 1 otherwise. A PATCH is applied to a copy of the
# RTL first, to see the check fail on a changed design.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${GATE_IDLE_OUT:-build/gate_idle}
jobs=${GATE_IDLE_JOBS:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out/runs"

fail() {
  echo "FAIL  $1"
  echo "GATE IDLE FAIL"
  exit 1
}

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
timeout 900 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
  --top-module ucf_tb -Mdir "$out/obj" -o ucf_tb \
  "${files[@]}" models/*.v "$out/icg_lvt.v" tb/ucf_tb.sv tests/gate_idle/ucf_gate_idle.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "testbench not built"; }

# Runs
# Each run takes the plusargs of design.json and the clk period last, as the
# testbench expects.
python3 - > "$out/runs.txt" <<'PY'
import json
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    print(name, plusargs, "+period_ns=%s" % period)
PY
[[ -s $out/runs.txt ]] || fail "no runs in design.json"

export out
xargs -P "$jobs" -L 1 bash -c \
  'timeout 120 "$out/obj/ucf_tb" "${@:2}" > "$out/runs/$1.log" 2>&1 || echo "exit $?" >> "$out/runs/$1.log"' run \
  < "$out/runs.txt" || true

# Verdict
source tests/gate_idle/verdict.sh
failures=0
checked=0
while read -r name _; do
  log=$out/runs/$name.log
  idle_cycles=0
  if ! gate_verdict "$log" "$gates" > "$out/runs/$name.verdict"; then
    echo "FAIL  $name: $(cat "$out/runs/$name.verdict")"
    failures=$((failures + 1))
  elif ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL  $name: the testbench did not pass"
    failures=$((failures + 1))
  else
    echo "PASS  $name: $(cat "$out/runs/$name.verdict")"
  fi
  checked=$((checked + idle_cycles))
done < "$out/runs.txt"

[[ $checked -gt 0 ]] || { echo "FAIL  no idle cycle was checked in any run"; failures=$((failures + 1)); }
if [[ $failures -gt 0 ]]; then
  echo "GATE IDLE FAIL"
  exit 1
fi
echo "GATE IDLE PASS"
