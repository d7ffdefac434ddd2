# ============================================================================
# pin_place.tcl : ports by interface edge
# ============================================================================

source flow/stage.tcl
open_stage macro_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {$die_ux / 2.0}] $die_uy] -pin_size {0.072 0.576} \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Edges by interface
# ----------------------------------------------------------------------------

set_io_pin_constraint -region top:*    -pin_names [concat [ports dg_*] [ports hint_*]]
set_io_pin_constraint -region left:*   -pin_names [ports lk_*]
set_io_pin_constraint -region right:*  -pin_names [concat \
  [ports p*] [ports rst_n] [ports scan_*]]

# Each chunk's line bits leave below that chunk: ln_uops slots 2c and 2c+1
# under chunk c, the line fields under the middle chunk
array set chunk_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_chunk\\?\[(\d+)} [$inst getName] -> chunk
  set box [$inst getBBox]
  lappend chunk_x($chunk) [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
for {set chunk 0} {$chunk < 3} {incr chunk} {
  set low  [tcl::mathfunc::min {*}$chunk_x($chunk)]
  set high [tcl::mathfunc::max {*}$chunk_x($chunk)]
  set names {}
  for {set bit [expr {128 * $chunk}]} {$bit < 128 * ($chunk + 1)} {incr bit} {
    lappend names "ln_uops\[$bit\]"
  }
  if {$chunk == 1} {
    foreach name [ports ln_*] {
      if {![string match ln_uops* $name]} { lappend names $name }
    }
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $low $high] -pin_names $names
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A first global placement without ports gives the pin placer the positions
# of the logic that each port drives or receives
global_placement -skip_io -density $place_density

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks

# The cells are placed again from scratch once taps, grid and scan are in
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

save_stage pin_place
