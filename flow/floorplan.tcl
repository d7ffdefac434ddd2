# ============================================================================
# floorplan.tcl : outline from the synthesized area
# ============================================================================

source flow/stage.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design ucf
read_constraints
set_parasitics

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is aspect_ratio wide by 1 high, and the core lies core_margin
# inside it: (a h - 2 m)(h - 2 m) = A, solved for h
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set m $core_margin
set a $aspect_ratio
set quad_b [expr {-2.0 * $m * ($a + 1.0)}]
set quad_c [expr {4.0 * $m * $m - $core_target}]
set height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $a * $quad_c)) / (2.0 * $a)}]

# Whole rows, as many as release 1.0's outline has (settings); with a
# 2.16 um margin the width then falls on the site grid
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set row_step [expr {double([$site getHeight]) / $dbu}]
set planned_rows [expr {round(($height - 2.0 * $m) / $row_step)}]
puts "rows: $planned_rows from the synthesized area, $outline_rows kept (release 1.0's outline)"
set rows     $outline_rows
set height   [expr {2.0 * $m + $rows * $row_step}]
set width    [expr {$a * $height}]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($width - 2.0 * $m) * ($height - 2.0 * $m)}]
puts [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline %.3f x %.3f um, core %.1f um2, utilization %.4f" \
  $width $height $core_area [expr {($cell_area + $macro_area) / $core_area}]]

# The check reads the area that sized the outline from the database
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Synthesis buffers go, so that repair sizes the nets from the placement
remove_buffers

save_stage floorplan
