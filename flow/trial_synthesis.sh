#!/usr/bin/env bash
# ============================================================================
# trial_synthesis.sh : hierarchical synthesis and cells per unit
# ============================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: flow/trial_synthesis.sh DEPTH OUT_DIR, from the repository root" >&2
  exit 1
fi

depth=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib=$flow_home/platforms/asap7/lib/NLDM
yosys_bin=${YOSYS:-yosys}

# Sources, with the window depth set on the fill path instance
mkdir -p "$out/rtl"
sources=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ "$file" = rtl/ucf.sv ]; then
    sed "/ucf_fill_path #(/,/) u_fill_path/s/\.W ([0-9]*)/.W ($depth)/" "$file" > "$out/rtl/ucf.sv"
    grep -q "\.W ($depth)" "$out/rtl/ucf.sv"
    sources="$sources $out/rtl/ucf.sv"
  else
    sources="$sources $root/$file"
  fi
done

# Libraries, as the flow sets them for LVT at SS
cells="$lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
       $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
       $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
       $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
       $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
macros="fakeram_256x128 fakeram_256x64 fakeregfile_64x64"
libraries="$cells"
blackboxes=""
for macro in $macros; do
  libraries="$libraries $lib/$macro.lib"
  blackboxes="$blackboxes --blackboxed-module $macro"
done
liberty_args=""
for file in $libraries; do
  liberty_args="$liberty_args -liberty $file"
done
dont_use=""
for cell in '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4_ASAP7_75t_L'; do
  dont_use="$dont_use -dont_use $cell"
done

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

# Synthesis script: the flow's steps, without flattening. The flow's insbuf
# is left out, because in a kept hierarchy it would buffer every port that
# a unit passes straight through, and the flat netlist has no such buffers.
cat > "$out/synth.ys" <<EOF
read_liberty -overwrite -setattr liberty_cell -lib $(echo $libraries)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $(echo $libraries)
read_slang -j 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ucf $blackboxes $sources
setattr -unset init
hierarchy -check -top ucf

synth -top ucf -run :fine -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
synth -top ucf -run fine: -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

techmap -map $flow_home/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $dont_use
opt
setundef -zero
abc -script $flow_home/scripts/abc_speed.script $liberty_args $dont_use -constr $out/abc.constr -D 1111

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped

tee -o $out/stat.txt stat $liberty_args
write_json $out/netlist.json
write_verilog -noattr $out/netlist.v
EOF

"$yosys_bin" -l "$out/yosys.log" -q -s "$out/synth.ys"

# Cells per unit, counted down the hierarchy from the top
python3 - "$out/netlist.json" "$depth" <<'EOF' | tee "$out/units.txt"
import json
import sys

netlist = json.load(open(sys.argv[1]))["modules"]
macros = ("fakeram_", "fakeregfile_")
shared = ("ucf", "ucf_fill_path", "ucf_sync", "ucf_reset_sync", "ucf_clock_gate",
          "ucf_sram_256x128", "ucf_sram_256x64", "ucf_rf_64x64",
          "ucf_tag_array", "ucf_data_array")
units = {}

def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith("INV"):
        return "inverters"
    return "logic"

def count(module):
    base = module.split("$")[0]
    unit = "top, synchronizers, gates, wrappers" if base in shared else base
    tally = units.setdefault(unit, {"logic": 0, "inverters": 0, "buffers": 0, "ties": 0})
    for cell in netlist[module]["cells"].values():
        if cell["type"].startswith("ucf"):
            count(cell["type"])
        elif not cell["type"].startswith(macros):
            tally[kind(cell["type"])] += 1

count("ucf")

columns = ("logic", "inverters", "buffers", "ties")
print(f"W = {sys.argv[2]}")
print(f"{'unit':<38}{'cells':>8}" + "".join(f"{c:>11}" for c in columns))
total = {c: 0 for c in columns}
for unit, tally in sorted(units.items(), key=lambda item: item[0].startswith("top")):
    print(f"{unit:<38}{sum(tally.values()):>8}" + "".join(f"{tally[c]:>11}" for c in columns))
    for c in columns:
        total[c] += tally[c]
print(f"{'total':<38}{sum(total.values()):>8}" + "".join(f"{total[c]:>11}" for c in columns))
print(f"{'total, buffers and ties aside':<38}{total['logic'] + total['inverters']:>8}")
EOF
