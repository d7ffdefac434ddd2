# ============================================================================
# placement_picture.tcl : instance boxes by unit for the layout picture
# ============================================================================

# Run as: UCF_ODB=X.odb UCF_BOXES=Y.txt openroad -no_init -exit flow/placement_picture.tcl

read_db $::env(UCF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(UCF_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Unit of an instance from its hierarchical name
proc unit_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match "TAPCELL*" [$master getName]]} { return skip }
  foreach {pattern unit} {
    u_fill_path.* fill
    u_fill_queue.* queue
    u_fill_write.* queue
    u_lookup.* lookup
    u_replace.* replace
    u_counters.* apb
    u_apb.* apb
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return other
}

foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {$unit eq "skip"} continue
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
