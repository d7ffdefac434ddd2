# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Two sessions (UCF_ECO_STEP). "extract" reads the routed database, extracts
# it and writes detail_route.spef. "repair" reads the routed database afresh
# with that SPEF, repairs, and routes only the nets that the repair touched.
# Extraction drops the router's patches from the database of its session, so
# the session that repairs and saves never extracts.

source flow/back_end.tcl
set ::clock_tree_built 1
set step $::env(UCF_ECO_STEP)
open_back_end detail_route
set_propagated_clock [all_clocks]
rename_clashing_nets

set block [ord::get_db_block]

proc worst_slack {side} {
  set worst 1.0
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $build/detail_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/detail_route.spef
  }
  report_corners eco_initial
  exit
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build/detail_route.spef
}

proc keep_routed {} {
  file copy -force $::build/detail_route.odb $::build/eco.odb
  file mtime $::build/eco.odb [clock seconds]
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no violation, the routed database is kept"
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
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
set_dont_use $hold_cells

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets routed again"

global_route -end_incremental
global_connect

# The router can stop on a pin of an untouched net that has lost its
# access point beside a new cell (DRT-1231). The pins are read from this
# session's log, their nets lose their wires too, and the route is run
# again, up to route_attempts times.
set route_attempts 6
set log_file $::env(UCF_ECO_LOG)

proc clear_net {net reason} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] routed again ($reason)"
    return 1
  }
  return 0
}

proc route_eco {} {
  global build block route_attempts log_file
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $build/reports/eco.drc.rpt \
        -verbose 1
    } message]} break
    if {![string match *DRT-1231* $message] || $attempt >= $route_attempts} {
      error "eco: detailed route stopped: $message"
    }
    flush stdout
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    set cleared 0
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      incr cleared [clear_net [$iterm getNet] "no access to $pin"]
    }
    if {!$cleared} { error "eco: detailed route stopped on DRT-1231 with no net left to clear" }
  }
  return [detailed_route_num_drvs]
}

# The router leaves untouched wires in place, so a short against one of them
# can stand through every iteration (P5: 107 markers). The nets named in the
# markers lose their wires and are routed again, up to clear_rounds times.
set clear_rounds 3
set violations [route_eco]
for {set round 1} {$violations > 0 && $round <= $clear_rounds} {incr round} {
  set handle [open $build/reports/eco.drc.rpt]
  set report [read $handle]
  close $handle
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    incr cleared [clear_net [$block findNet $name] "marker, round $round"]
  }
  puts "eco: round $round, $violations markers, $cleared nets cleared"
  if {!$cleared} break
  set violations [route_eco]
}
puts "eco violations: $violations"
if {$violations > 0} {
  puts "eco: $violations routing violations remain, so the routed database is kept and the misses stand"
  keep_routed
  exit
}
save_stage eco
