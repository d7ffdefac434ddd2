#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation through every chain
# ============================================================================
#
# Usage: tests/scan_shift/run.sh DATABASE [--break-chain N]
# Exit 0 on SCAN SHIFT PASS. --break-chain N ties the scan input of the
# middle flop of chain N low in a copy of the netlist, which must fail.

set -euo pipefail

database=$(realpath "${1:?usage: tests/scan_shift/run.sh DATABASE [--break-chain N]}")
shift
[[ -f $database ]] || { echo "no database $database"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_SHIFT_OUT:-build/scan_shift}
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

# Netlist without physical-only cells
# A net that bears a port's name without reaching the port (a tie net left
# by stitching) would be written as that port and short it, so it is
# renamed in memory first.
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach port [\$block getBTerms] {
  set net [\$block findNet [\$port getName]]
  if {\$net ne "NULL" && [\$port getNet] ne \$net} {
    puts "note: net [\$net getName] does not reach its namesake port, renamed"
    \$net rename "[\$net getName]_detached"
  }
}
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [\$master getMasters] {
    set signal 0
    foreach term [\$cell getMTerms] {
      if {[\$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!\$signal} {
      lappend physical [\$cell getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
TCL
openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { tail -20 "$out/write_netlist.log"; exit 1; }
grep "^note:" "$out/write_netlist.log" || true

# Chains traced from scan_in to scan_out
netlist=$out/netlist.v
python3 tests/scan_shift/chains.py "$netlist" "$out/chains.hex" "$@" --broken "$out/broken.v" \
  | tee "$out/chains.log"
if [[ " $* " == *" --break-chain "* ]]; then
  netlist=$out/broken.v
fi

# Cell models
# The kit ships RVT models only, so each threshold flavour in the netlist
# gets a renamed copy. Flop outputs take 50 ps, because the clock tree and
# the clock gates have no delay in these models and would otherwise race
# the scan data.
models=()
for flavour in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  for file in "$cells"/asap7sc7p5t_*.v; do
    copy=$out/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$file" > "$copy"
    models+=("$copy")
  done
done

# Build and run
iverilog -g2012 -s ucf_scan_tb -o "$out/ucf_scan_tb.vvp" \
  "$netlist" models/*.v "${models[@]}" tests/scan_shift/ucf_scan_tb.v \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; exit 1; }
vvp -n "$out/ucf_scan_tb.vvp" +chains="$out/chains.hex" | tee "$out/run.log"
grep -qx "SCAN SHIFT PASS" "$out/run.log"
