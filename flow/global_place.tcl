# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/stage.tcl
open_stage scan_insert

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Replacement state beside the tag macros
# ----------------------------------------------------------------------------

# A lookup's hit reaches the pseudo-LRU bits of its set within the read
# cycle, so the state flops go in rows just north of the tag macros and are
# held there while the rest is placed. Every other row stays free for their
# update logic. Left to itself the placer put them 80 um west of the tags.
# The copy of the staged set's bits, from which the victim leaves, is left
# to the placer between the state and the data row.
set tag_boxes {}
foreach inst [$block getInsts] {
  if {[string match u_tag_array.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend tag_boxes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set tag_x0 [tcl::mathfunc::min {*}[lmap box $tag_boxes {lindex $box 0}]]
set tag_x1 [tcl::mathfunc::max {*}[lmap box $tag_boxes {lindex $box 1}]]
set tag_y1 [tcl::mathfunc::max {*}[lmap box $tag_boxes {lindex $box 2}]]

set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_y0     [lindex [$row getOrigin] 1]
set margin     [expr {int(2 * $macro_halo * $dbu)}]
set x0         [expr {$tag_x0 + $margin}]
set x1         [expr {$tag_x1 - $margin}]
set y          [expr {$row_y0 + int(ceil(double($tag_y1 + $margin - $row_y0) / $row_height)) * $row_height}]
set gap        [expr {4 * [[$row getSite] getWidth]}]

set state_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_replace.* $name] && ![string match *victim* $name]} {
    lappend state_flops $inst
  }
}
set x $x0
foreach flop $state_flops {
  set width [[$flop getMaster] getWidth]
  if {$x + $width > $x1} {
    set x $x0
    set y [expr {$y + 2 * $row_height}]
  }
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}
puts "replacement flops: [llength $state_flops] in rows up to [expr {$y / double($dbu)}] um"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

foreach flop $state_flops {
  $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
report_stage global_place

save_stage global_place
