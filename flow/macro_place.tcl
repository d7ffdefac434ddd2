# ============================================================================
# macro_place.tcl : data row, tag block and fill queue
# ============================================================================

source flow/stage.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# Macro rows start on a 2.16 um grid, which holds both the 0.27 um rows and
# the 0.048 um M4 tracks of the macro pins
set row_grid 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------

# Instances are found by master and by the way, chunk and slot indices in
# their names, whose brackets the database keeps escaped
array set data  {}
array set tags  {}
array set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch $master {
    fakeram_256x128 {
      regexp {g_way\\?\[(\d+)} $name -> way
      regexp {g_chunk\\?\[(\d+)} $name -> chunk
      set data($chunk,$way) $inst
    }
    fakeram_256x64 {
      regexp {g_way\\?\[(\d+)} $name -> way
      set tags($way) $inst
    }
    fakeregfile_64x64 {
      regexp {g_slot\\?\[(\d+)} $name -> slot
      set queue($slot) $inst
    }
  }
}
if {[array size data] != 12 || [array size tags] != 4 || [array size queue] != 6} {
  error "expected 12 data, 4 tag and 6 fill queue macros, found\
    [array size data], [array size tags] and [array size queue]"
}

# A facing pair: the left macro is mirrored so that both pin edges face the
# channel between them
proc place_pair {left right x y channel} {
  set width [expr {double([[$left getMaster] getWidth]) / $::dbu}]
  place_macro -macro_name [$left getName]  -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] \
    -orientation R0
  return [expr {2.0 * $width + $channel}]
}

# ----------------------------------------------------------------------------
# Data row
# ----------------------------------------------------------------------------

# Along the south edge, chunk 0 (slots 0 and 1) in the west. Ways 0 and 1
# share one channel and ways 2 and 3 the next, and the pairs abut back to back.
set data_width [expr {double([[$data(0,0) getMaster] getWidth]) / $dbu}]
set data_height [expr {double([[$data(0,0) getMaster] getHeight]) / $dbu}]
set pair_width [expr {2.0 * $data_width + $data_channel}]
set row_width  [expr {6.0 * $pair_width}]
set row_x      [expr {round(($core_lx + $core_ux - $row_width) / 2.0 / 0.054) * 0.054}]
set row_y      $core_ly

for {set chunk 0} {$chunk < 3} {incr chunk} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$row_x + (2 * $chunk + $pair) * $pair_width}]
    set chunk_pair_x($chunk,$pair) $x
    place_pair $data($chunk,[expr {2 * $pair}]) $data($chunk,[expr {2 * $pair + 1}]) \
      $x $row_y $data_channel
  }
}

# ----------------------------------------------------------------------------
# Tag block
# ----------------------------------------------------------------------------

# Above the middle chunk, in the same columns, so that each tag channel
# lies straight above a data channel and the way hits reach either end of
# the row over half its width
set band_y [snap_up [expr {$row_y + $data_height + $band_gap}] $row_grid]
for {set pair 0} {$pair < 2} {incr pair} {
  place_pair $tags([expr {2 * $pair}]) $tags([expr {2 * $pair + 1}]) \
    $chunk_pair_x(1,$pair) $band_y $tag_channel
}

# ----------------------------------------------------------------------------
# Fill queue
# ----------------------------------------------------------------------------

# Three facing pairs above chunk 2, under the packer
set x $chunk_pair_x(2,0)
for {set pair 0} {$pair < 3} {incr pair} {
  set width [place_pair $queue([expr {2 * $pair}]) $queue([expr {2 * $pair + 1}]) \
    $x $band_y $queue_channel]
  set x [expr {$x + $width}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts [format "%-50s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

save_stage macro_place
