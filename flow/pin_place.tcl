# ============================================================================
# pin_place.tcl : ports where release 1.0's abstract has them
# ============================================================================

source flow/stage.tcl
open_stage macro_place

# The pins of release 1.0 (run R1) are the block's interface to the core,
# so every signal port is placed on the layer and rectangle that release
# 1.0's abstract gives it (flow/pins_release_1_0.csv, written by
# flow/pin_table.py). Release 1.0's pin placer had put each port on the edge
# of its interface and beside the logic that it reaches (Boerne-UCF design
# specification, section 9), from the placement of that netlist; run again
# on a later netlist it moves the pins, so the table stands in its place.
# A port of the design missing from the table, a table row without a port,
# or a line that does not parse stops the stage.

set block [ord::get_db_block]
set table flow/pins_release_1_0.csv

set handle [open $table]
set lines [split [string trim [read $handle]] \n]
close $handle

set placed {}
foreach line $lines {
  if {[string match "#*" $line] || [string match "port,*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "pin_place: $table: cannot read '$line'"
  }
  lassign $fields name layer x0 y0 x1 y1
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} {
      error "pin_place: $table: cannot read '$line'"
    }
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin_place: $table names $name, which the design does not have"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}

set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed $name] < 0} { lappend missing $name }
}
if {[llength $missing]} {
  error "pin_place: [llength $missing] ports have no row in $table: [lrange $missing 0 9]"
}
puts "pin_place: [llength $placed] ports placed from $table"

save_stage pin_place
