# ============================================================================
# scan_hold_report.tcl : hold slack into scan inputs at the tree stage
# ============================================================================

# Reads a tree stage database (UCF_SCAN_HOLD_DB, default cts_tree: the tree
# built and padded, the chains in their final order, before any hold
# repair) in shift on placement parasitics, and counts the SI pins by hold
# slack at FF and SS. The counts go to the log and to
# reports/scan_hold_<database>.txt. A database whose SI pins do not match
# its scan flops fails.

source flow/back_end.tcl
set ::clock_tree_built 1
set name cts_tree
if {[info exists ::env(UCF_SCAN_HOLD_DB)]} { set name $::env(UCF_SCAN_HOLD_DB) }
open_back_end $name shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set si_pins [get_pins */SI]
if {[llength $si_pins] != $flops || $flops == 0} {
  error "[llength $si_pins] SI pins for $flops scan flops"
}

set bounds {0 5 10 15 20 30}
set lines {}
foreach corner {fast slow} {
  set bins [lrepeat [expr {[llength $bounds] + 1}] 0]
  set ends 0
  foreach path_end [find_timing_paths -to $si_pins -path_delay min -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
    set slack [expr {1e12 * [$path_end slack]}]
    set bin 0
    foreach bound $bounds {
      if {$slack >= $bound} { incr bin }
    }
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    incr ends
  }
  set labels {}
  set previous ""
  foreach bound $bounds {
    lappend labels [expr {$previous eq "" ? "under $bound" : "$previous to $bound"}]
    set previous $bound
  }
  set line [format "%s: %s, %s: %d SI pins under 30 ps of %d" $name $corner \
    [join [lmap label $labels count [lrange $bins 0 end-1] {format "%s ps %d" $label $count}] ", "] \
    $ends $flops]
  lappend lines $line
  puts $line
}

file mkdir $build/reports
set handle [open $build/reports/scan_hold_$name.txt w]
puts $handle [join $lines \n]
close $handle
