# ============================================================================
# eco_route.tcl : changes on a routed database and their routing
# ============================================================================

# Sourced by eco.tcl and eco_slew.tcl after flow/back_end.tcl. The caller
# sets build, block and step (the reports are eco_STEP.drc.rpt), and
# UCF_ECO_LOG names its session's log.

# A session whose changes are not kept passes its input database on
proc keep_routed {input output} {
  file copy -force $::build/$input.odb $::build/$output.odb
  file mtime $::build/$output.odb [clock seconds]
}

# ----------------------------------------------------------------------------
# Changes and their routing
# ----------------------------------------------------------------------------

# Cells and places before a session's changes, so that only the nets of
# new, resized or moved cells lose their wires
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Only new and resized cells may move in legalization; the nets of every
# new, resized or moved cell, and of the extra cells named, lose their wires
proc legalize_changes {before extra_cells} {
  set block [ord::get_db_block]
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
  foreach name $extra_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: cell $name is missing" }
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
}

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
  global build block route_attempts log_file step
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $build/reports/eco_$step.drc.rpt \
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
# markers lose their wires and are routed again, up to clear_rounds times,
# and no further once a round leaves as many markers as it found: on T8 the
# repair session's route left 101 markers, and two rounds that cleared
# their 69 nets left the same 101.
proc clear_markers {violations clear_rounds} {
  global build block step
  for {set round 1} {$violations > 0 && $round <= $clear_rounds} {incr round} {
    set handle [open $build/reports/eco_$step.drc.rpt]
    set report [read $handle]
    close $handle
    set cleared 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
      incr cleared [clear_net [$block findNet $name] "marker, round $round"]
    }
    puts "eco: round $round, $violations markers, $cleared nets cleared"
    if {!$cleared} break
    set found $violations
    set violations [route_eco]
    if {$violations >= $found} {
      puts "eco: round $round left $violations markers of $found, so no further round"
      break
    }
  }
  return $violations
}

# Routing every net again on its guides did not mend such markers: on T8,
# flow commit d5625e4 did so after the rounds, in 70 minutes, and the same
# 101 markers stood.
# With access set, pin access is computed again before the incremental
# global route ends, as the global route stage computes it before its route
# (route.tcl). On T8's repair session the incremental global route had given
# the nets of the new and resized cells guides before pin access was
# computed for those cells (net13742, the new hold buffer's output: an M4
# guide along y = 116.3 um, where four routed nets lay; with access
# computed, M3 and M2 along y = 123.7 um), and the route of the touched nets
# left 101 markers.
# With access computed, the detailed router routes every net again, as the
# first detailed route did (pass 0: 23,254 markers; first route 22,816), and
# on T8 it ended with none after eight passes: 66 minutes with the pin
# access, at 8 threads. The repair session routes so. The settle session
# and the clock session route their touched nets alone, so that the paths
# they did not touch keep the timing they were repaired on, and what they
# cannot route clean is dropped.
proc route_changes {{clear_rounds 3} {access 0}} {
  global build block step
  if {$access} { pin_access }
  global_route -end_incremental
  global_connect
  set violations [clear_markers [route_eco] $clear_rounds]
  puts "eco $step violations: $violations"
  return $violations
}
