# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/back_end.tcl
set ::clock_tree_built 1
open_back_end detail_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc read_extracted {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco.spef
  }
}

proc worst_slack {side} {
  set worst 1.0
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_extracted
report_corners eco_initial

# Extraction drops the router's patches from the session's database, so a
# database that is kept is copied from the routed one rather than written
proc keep_routed {} {
  file copy -force $::build/detail_route.odb $::build/eco.odb
  file mtime $::build/eco.odb [clock seconds]
}

if {[worst_slack max] >= 0 && [worst_slack min] >= 0} {
  puts "eco: no violation, the routed database is kept"
  keep_routed
  exit
}

# The repair below is run only on request. On P5 its incremental detailed
# route took up every net again (922,807 violations at 30% of the first
# iteration, against 22,710 for the whole first route), so a miss is
# reported and the routed database is kept until the repair converges.
if {![info exists ::env(UCF_ECO_REPAIR)] || !$::env(UCF_ECO_REPAIR)} {
  puts [format "eco: setup %.1f ps, hold %.1f ps; repair not requested, the routed database is kept" \
    [expr {1e12 * [worst_slack max]}] [expr {1e12 * [worst_slack min]}]]
  keep_routed
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and places before the repair, so that only the nets of new, resized
# or moved cells lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $hold_cells
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
global_connect
detailed_route \
  -output_drc $build/reports/eco.drc.rpt \
  -verbose 1
puts "eco violations: [detailed_route_num_drvs]"
save_stage eco

read_extracted
report_corners eco
report_hold_buffers
