# ============================================================================
# detail_place.tcl : legal placement and the placed timing
# ============================================================================

source flow/stage.tcl
open_stage spares

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage detail_place

# Every endpoint must be timed, in a single clock, with no loop. The scan
# inputs (false in this mode) and the reset pins (bounded by a maximum
# delay alone) leave the endpoints they feed without a clocked path.
set excepted {scan_in* rst_n presetn}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]

set untimed 0
foreach line [split $messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  set foreign 0
  foreach start $starts {
    set start_name [get_full_name $start]
    set known 0
    foreach pattern $excepted {
      if {[string match $pattern $start_name]} { set known 1 }
    }
    if {!$known} { set foreign 1 }
  }
  if {$foreign || [llength $starts] == 0} {
    puts "untimed: $name"
    incr untimed
  }
}
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ (multiple|unclocked|register|loop|generated|clock)} $line]} {
    puts $line
    incr untimed
  }
}
if {$untimed} {
  error "check_setup: $untimed untimed or doubly clocked points"
}

save_stage detail_place
