#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the ucf block in Icarus
# ============================================================================
#
# Usage: tests/four_state/run.sh [plusargs]   (from any directory)
# Exit 0 on FOUR STATE PASS, 1 otherwise. Give +skip_reset or +early_release
# to see the bench fail on a missing or short reset.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Clock gate model
# The RTL instantiates the LVT gate, and the kit ships the model under its
# RVT name only, so the RVT model is renamed into build/.
sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' \
  "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/icg_lvt.v"

# RTL sources
# Icarus 13 rejects a constant part or bit select after a variable index of a
# packed array (tag_read[way][40:1] in ucf_lookup), so the script rewrites
# those selects in a copy as a cast of the shifted element.
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [[ $file == rtl/ucf_lookup.sv ]]; then
    python3 - "$file" "$out/ucf_lookup.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"tag_read\[way\]\[(\d+):(\d+)\]",
              lambda m: "%d'(tag_read[way] >> %s)" % (int(m[1]) - int(m[2]) + 1, m[2]), text)
text = re.sub(r"tag_read\[way\]\[(\d+)\]", lambda m: "1'(tag_read[way] >> %s)" % m[1], text)
assert "tag_read[way][" not in text
open(sys.argv[2], "w").write(text)
PY
    files+=("$out/ucf_lookup.sv")
  else
    files+=("$file")
  fi
done

# Build and run
iverilog -g2012 -s ucf_reset_tb -o "$out/ucf_reset_tb.vvp" \
  "${files[@]}" models/*.v "$out/icg_lvt.v" tests/four_state/ucf_reset_tb.v \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/ucf_reset_tb.vvp" "$@" | tee "$out/run.log"
grep -qx "FOUR STATE PASS" "$out/run.log" && ! grep -q "FOUR STATE FAIL" "$out/run.log"
