# ============================================================================
# eco_slew.tcl : data net slew at SS and FF on the extracted ECO result
# ============================================================================

# Two sessions (UCF_ECO_STEP), each reading eco.odb:
#   slew_extract  extracts it, writes eco.spef
#   slew          reads eco.spef at SS and FF; the far loads of every data
#                 net with a pin within eco_far_share of its slew limit go
#                 behind a new buffer, the changed nets are routed again,
#                 and eco_slew.odb is saved
# The ECO's settle session saves its changes without extracting them, and
# its slew repair sees its new nets without parasitics: on run R9 it put the
# BUFx24 wire13388 ahead of the 128 loads of net13353, 29 of which the
# extraction of its result reads at up to 336.9 ps at FF against 320 ps.
# This stage reads that extraction at both corners and splits such nets,
# as the metal-only change E5 split net13353 in metal on run R8.

source flow/back_end.tcl
source flow/eco_route.tcl
source flow/slew_check.tcl
set ::clock_tree_built 1

set step $::env(UCF_ECO_STEP)
file mkdir $build/reports

# Extraction drops the router's patches from the database of its session,
# so it has a session of its own
if {$step eq "slew_extract"} {
  open_back_end eco
  rename_clashing_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  exit
}
if {$step ne "slew"} { error "eco_slew: unknown step $step" }

open_back_end eco
set_propagated_clock [all_clocks]
rename_clashing_nets
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corners eco_slew_initial
report_slew eco_slew_initial

# A pin within this share of its limit counts: the flow's extraction and
# the sign-off's differ, and the far loads of a net share its wire
set eco_far_share 0.10
# Loads at least this share of the nearest listed load's distance from
# the driver go behind the new buffer with it
set eco_far_reach 0.8
# E5's BUFx4f drove 49 loads within the limit; a larger group gets a BUFx8
set eco_far_cells {49 BUFx4f_ASAP7_75t_L 1000000 BUFx8_ASAP7_75t_L}

# Data pins near or over the limit, by net
set listed {}
foreach item [slew_pins $eco_far_share] {
  lassign $item name limit slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts [format "eco slew: port %s %.1f ps against %.1f ps, left as it is" $name $slew $limit]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$iterm isOutputSignal]} continue
  dict lappend listed [$net getName] $iterm
  puts [format "eco slew: %s %.1f ps against %.1f ps, net %s" $name $slew $limit [$net getName]]
}
puts "eco slew: [dict size $listed] data nets with a load within [expr {round(100 * $eco_far_share)}]% of its limit"
if {![dict size $listed]} {
  puts "eco slew: no change, the ECO's database is kept"
  keep_routed eco eco_slew
  exit
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set before [snapshot]
global_route -start_incremental
set index 0
dict for {net_name slow} $listed {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} {
    puts "eco slew: $net_name has no cell driver, left as it is"
    continue
  }
  lassign [pin_centre $driver] x0 y0
  set nearest ""
  foreach iterm $slow {
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  set far {}
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) >= $eco_far_reach * $nearest} { lappend far $iterm }
  }
  if {[llength $far] == [llength $loads]} {
    puts "eco slew: $net_name: every load of [llength $loads] is as far as its listed ones, left as it is"
    continue
  }
  foreach {count cell} $eco_far_cells {
    if {[llength $far] <= $count} break
  }
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set name eco_slew_[incr index]
  insert_buffer -buffer_cell $cell \
    -load_pins [lmap iterm $far {get_pins [string map {\\ {}} [$iterm getName]]}] \
    -location [list [expr {[median $xs] / 1000.0}] [expr {[median $ys] / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco slew: %s: %d of %d loads, from %.1f um of the driver on, behind a %s at (%.1f, %.1f) um" \
    $net_name [llength $far] [llength $loads] [expr {$eco_far_reach * $nearest / 1000.0}] $cell \
    [expr {[median $xs] / 1000.0}] [expr {[median $ys] / 1000.0}]]
}
if {!$index} {
  puts "eco slew: no change, the ECO's database is kept"
  global_route -end_incremental
  keep_routed eco eco_slew
  exit
}

legalize_changes $before {}
set violations [route_changes 3 0]
if {$violations > 0} {
  puts "eco slew: $violations routing violations remain, so the ECO's database is kept and the slew misses stand"
  keep_routed eco eco_slew
  exit
}
save_stage eco_slew
exit
