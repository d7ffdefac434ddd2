# ============================================================================
# slew_check.tcl : data pins near or over their slew limit at SS and FF
# ============================================================================

# Sourced after the parasitics of both corners are read. The limit of each
# pin is the timer's: the cells' Liberty max_transition of 320 ps and the
# constraints' 60 ps on clock paths; the macros' pins have none. A data pin
# within share of the 320 ps limit is listed by tightening the design's
# limit to (1 - share) x 320 ps, which then holds for the rest of the
# session: OpenSTA has no command that takes a design limit back. Under it
# the macros' pins would count too, so they are left out. The report gives
# each pin at its worse corner. Returns a list of {pin limit slew} in ps.
proc slew_pins {share} {
  set limit [expr {320.0 * (1.0 - $share)}]
  if {$share > 0} { set_max_transition $limit [current_design] }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]

  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew -]} {
      error "slew check: unread line of report_check_types: $line"
    }
    if {$share > 0} {
      set found [get_pins -quiet $pin]
      if {$found ne "" && [[[[sta::sta_to_db_pin $found] getInst] getMaster] isBlock]} continue
    }
    lappend pins [list $pin $pin_limit $slew]
  }
  return $pins
}

# One line: the pins over their limit at either corner, and the worst
proc report_slew {stage} {
  set pins [slew_pins 0]
  set worst {}
  foreach item $pins {
    if {$worst eq "" || [lindex $item 2] - [lindex $item 1] > [lindex $worst 2] - [lindex $worst 1]} {
      set worst $item
    }
  }
  if {![llength $pins]} {
    puts "$stage slew: no pin over its limit at SS or FF"
  } else {
    puts [format "%s slew: %d pins over their limit at SS or FF, worst %s %.1f ps against %.1f ps" \
      $stage [llength $pins] [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
  }
  return [llength $pins]
}
