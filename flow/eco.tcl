# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Seven sessions (UCF_ECO_STEP), each reading the database the one before it
# saved:
#   extract        detail_route.odb  extracts it, writes detail_route.spef
#   clock          detail_route.odb  repairs clock slew on that SPEF, routes
#                                    the touched nets, saves eco_clock.odb
#   extract_clock  eco_clock.odb     extracts it again, writes eco_clock.spef
#                                    (a copy of detail_route.spef when the
#                                    clock session changed nothing)
#   shift          eco_clock.odb     in shift, puts delay cells ahead of scan
#                                    inputs short of hold, saves eco_shift.odb
#   repair         eco_shift.odb     setup and hold repair in func, routes
#                                    the nets that it or the shift session
#                                    touched, saves eco_repair.odb
#   extract_repair eco_repair.odb    extracts it, writes eco_repair.spef
#   settle         eco_repair.odb    repairs once more what the routed repair
#                                    left short of setup or of the hold
#                                    margin, saves eco.odb
# The clock repair changes the clock arrival of every register behind a
# repaired net, and in one session with the data repair its new nets had no
# parasitics: hold at FF was repaired on a clock 2.5 ps earlier than the
# routed one (P9, sign-off S6: lk_addr[47] to u_lookup.l1_addr[47], behind
# a repeater put on the input wire of clkbuf_free_10). The data repair
# therefore reads the extracted clock repair. Extraction drops the router's
# patches from the database of its session, so the sessions that save never
# extract.
# The repair session sees its own new nets without parasitics, and routing
# them changes the loads of the nets that they split: on trial T2 the repair
# read every hold endpoint at 5.0 ps or more, and the final extraction read
# +0.6 ps at FF (sweep_running to u_tag_array.g_way[0].u_tag.u_macro we_in).
# The settle session therefore reads the routed repair, extracted.

source flow/back_end.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1

# Setup is repaired up to this margin at SS, not only where it misses: the
# release goal is +50 ps, and on trial T7 the routed layout read +34.9 ps on
# one reset path (u_clk_reset_sync.stage[2] to u_replace.tree_high[205],
# through BUFx2 repeaters of 33 and 42 loads at 185 to 197 ps of slew) with
# the next endpoint at +53.4 ps. The 5 ps over the goal are the hold
# margin's, for the same reason: the repair reads its own changes without
# parasitics.
set eco_setup_margin 55

# Slew and load on the data nets are repaired on the extracted layout too:
# on T7 the sign-off command read 329.5 ps at SS against the 320 ps limit
# on the far loads of net7841 (place7842, a BUFx5 with 31 loads, from the
# placement repair), which the flow had repaired only on placement
# parasitics, with a 10% margin. The margin here is 5%.
set eco_slew_margin 5
set step $::env(UCF_ECO_STEP)
switch -- $step {
  extract       { open_back_end detail_route }
  clock         { open_back_end detail_route }
  extract_clock { open_back_end eco_clock }
  shift         { open_back_end eco_clock shift }
  repair        { open_back_end eco_shift }
  extract_repair { open_back_end eco_repair }
  settle        { open_back_end eco_repair }
  default       { error "eco: unknown step $step" }
}
set_propagated_clock [all_clocks]
rename_clashing_nets

set block [ord::get_db_block]

proc worst_slack {side} {
  set worst 1.0
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

proc clock_fix_count {} {
  set handle [open $::build/eco_clock.fixes]
  set count [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $count]} { error "eco: eco_clock.fixes holds '$count'" }
  return $count
}

if {$step in {extract extract_clock extract_repair}} {
  if {$step eq "extract"} {
    set spef $build/detail_route.spef
    set label eco_initial
  } elseif {$step eq "extract_repair"} {
    set spef $build/eco_repair.spef
    set label eco_repair
  } else {
    set spef $build/eco_clock.spef
    set label eco_clock
    if {[clock_fix_count] == 0} {
      file copy -force $build/detail_route.spef $spef
      puts "eco: no clock repair, detail_route.spef serves"
      exit
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_corners $label
  exit
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

switch -- $step {
  clock   { set spef $build/detail_route.spef }
  settle  { set spef $build/eco_repair.spef }
  default { set spef $build/eco_clock.spef }
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Scan input hold in shift
# ----------------------------------------------------------------------------

# A chain head's SI pin is reached from its scan_in port through little
# more than the port buffer, and its clock comes up to 20 ps after the mean
# arrival that the port delays count from (P7: -10.0 ps at SS on
# scan_in[10] to u_counters.snapshot[149]). Hold repair in the func
# session cannot see these paths, and the global-route repair that frees
# scan_en stopped on its 24 scan_en endpoints (RSZ-0064), which sign-off
# holds constant. So each SI pin below margin in shift, on a path from a
# scan_in port or from the register before it in its chain, gets delay
# cells in this session, with scan_en held as sign-off holds it, and
# nothing else is changed. The cells' names go to the repair
# session, which routes their nets with its own.
if {$step eq "shift"} {

  # With scan_en held at 1, as sign-off holds it, no path starts at it, so
  # the scan_en endpoints left by the global-route repair are not timed
  puts "eco shift: paths from scan_en"
  report_checks -from [get_ports scan_en] -path_delay min_max

  # The new nets get their guides from an incremental global route of this
  # session, saved with the database, since the repair session's own
  # incremental route leaves a net alone that it did not see created (seen
  # on P10's routed database: the delay cell's net to
  # u_fill_queue.meta[3767] SI stayed open)
  set shift_cells {}
  set shift_cell HB4xp67_ASAP7_75t_L
  global_route -start_incremental
  unset_dont_use $hold_cells
  for {set round 1} {$round <= 4} {incr round} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min \
                        -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $eco_hold_margin] {
      set pin [[$path_end vertex] pin]
      set end [get_full_name $pin]
      if {![string match */SI $end]} continue
      dict set found $end [list $pin [$path_end slack]]
    }
    puts "eco shift: round $round, [dict size $found] scan input paths below $eco_hold_margin ps"
    if {![dict size $found]} break

    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    dict for {end item} $found {
      lassign $item pin slack
      puts [format "eco shift: %s %.1f ps" $end [expr {1e12 * $slack}]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set name eco_scan_hold_[llength $shift_cells]
      insert_buffer -buffer_cell $shift_cell -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net

      # The command numbers the name it is given, so the cell is found
      # as the new driver of the SI pin
      set driver ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
      }
      if {![string match ${name}* $driver]} { error "eco shift: no delay cell ahead of $end" }
      lappend shift_cells $driver
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  set_dont_use $hold_cells
  global_route -end_incremental
  if {[dict size $found]} {
    puts "eco shift: [dict size $found] scan input paths still below margin after [llength $shift_cells] delay cells"
  }
  set handle [open $build/eco_shift.cells w]
  puts -nonewline $handle [join $shift_cells \n]
  close $handle
  puts "eco shift: [llength $shift_cells] delay cells"
  save_stage eco_shift
  exit
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree is built on placement parasitics, and extraction can still find
# a pin over the limit (P9: the six fill queue macro buffers' outputs at
# 64 to 66 ps, behind the register file's two clock pins, and a free leaf
# buffer 89 um from its BUFx24 at 63.7 ps, all at SS). A net with a pin
# within clock_slew_margin of the limit gets the next larger driver, and
# where the driver is already the largest, a lone load gets a BUFx16f
# halfway along its wire.
set clock_slew_margin 4.0
set clock_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
                 BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc pin_slew {iterm} {
  set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
  if {$pin eq ""} { return 0.0 }
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene slow]]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
  }
  return $worst
}

proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set limit [expr {$::clock_slew_limit - $::clock_slew_margin}]
  set fixes 0
  set index 0
  sta::worst_slack_cmd max
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set worst [pin_slew $driver]
    foreach iterm $loads { set worst [expr {max($worst, [pin_slew $iterm])}] }
    if {$worst <= $limit} continue

    set size [lsearch $::clock_sizes $master]
    if {$size >= 0 && $size < [llength $::clock_sizes] - 1} {
      set larger [lindex $::clock_sizes [expr {$size + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      lappend ::clock_fix_list [list resize [$inst getName] [$net getName]]
      puts [format "eco clock: %-40s %5.1f ps, %s made %s" [$net getName] $worst [$inst getName] $larger]
      incr fixes
    } else {
      # The loads over the limit, or the farther half of them when only the
      # driver's own pin is, get a BUFx16f halfway between the driver and
      # their middle
      set slow {}
      foreach iterm $loads {
        if {[pin_slew $iterm] > $limit} { lappend slow $iterm }
      }
      if {![llength $slow]} {
        lassign [$inst getLocation] x0 y0
        set by_distance [lsort -integer -decreasing -index 0 [lmap iterm $loads {
          lassign [[$iterm getInst] getLocation] x1 y1
          list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $iterm
        }]]
        set half [expr {max(1, [llength $loads] / 2)}]
        set slow [lmap item [lrange $by_distance 0 [expr {$half - 1}]] {lindex $item 1}]
      }
      lassign [$inst getLocation] x0 y0
      set sum_x 0
      set sum_y 0
      foreach iterm $slow {
        lassign [[$iterm getInst] getLocation] x1 y1
        incr sum_x $x1
        incr sum_y $y1
      }
      set x1 [expr {$sum_x / [llength $slow]}]
      set y1 [expr {$sum_y / [llength $slow]}]
      set name eco_clock_repeat_[incr index]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins [lmap iterm $slow {get_pins [string map {\\ {}} [$iterm getName]]}] \
        -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
        -buffer_name $name -net_name ${name}_net
      # The command may number the name it is given, so the new cell is
      # found as the driver of its first load
      foreach iterm [[[lindex $slow 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set name [[$iterm getInst] getName] }
      }
      lappend ::clock_fix_list [list insert $name [$net getName]]
      puts [format "eco clock: %-40s %5.1f ps, BUFx16f halfway to %d of its %d loads" \
        [$net getName] $worst [llength $slow] [llength $loads]]
      incr fixes
    }
  }
  return $fixes
}

# A fix near a short that the router leaves standing is undone, so that the
# others can be kept. On T5 the six register file buffers made BUFx16f
# left five shorts within 14 um of the buffers of slots 3 and 5, through
# three marker rounds, and the session kept none of its fixes. A fix is
# also undone when a short names one of its cell's nets, wherever the short
# lies: on T8 the resize of clkbuf_leaf_26_clk left one short on its input
# net, clkbuf_repeat_19_net, 27 um from the buffer.
set clock_fix_list {}
set clock_undo_radius 15000

proc marker_points {} {
  set handle [open $::build/reports/eco_$::step.drc.rpt]
  set report [read $handle]
  close $handle
  set points {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend points [list [expr {round(($x0 + $x1) * 500)}] [expr {round(($y0 + $y1) * 500)}]]
  }
  if {![llength $points]} { error "eco clock: no marker found in eco_$::step.drc.rpt" }
  return $points
}

proc undo_clock_fixes {before} {
  set block [ord::get_db_block]
  set markers [marker_points]
  set handle [open $::build/reports/eco_$::step.drc.rpt]
  set marker_nets [lmap {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]
  close $handle
  set undone {}
  foreach fix $::clock_fix_list {
    lassign $fix kind name net_name
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    foreach point $markers {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::clock_undo_radius} { set near 1 }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $marker_nets} { set near 1 }
    }
    if {!$near} continue
    if {$kind eq "resize"} {
      lassign [dict get $before $name] master location
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { clear_net $net "undone fix of $name" }
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation {*}$location
    } else {
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      clear_net $input "undone fix of $name"
      clear_net $output "undone fix of $name"
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    puts "eco clock: $kind of $name for $net_name undone, within [expr {$::clock_undo_radius / 1000}] um of a short or on one of its nets"
    lappend undone $name
  }
  # The nets of the shorts lose their wires too, as in a marker round
  if {[llength $undone]} {
    set handle [open $::build/reports/eco_$::step.drc.rpt]
    set report [read $handle]
    close $handle
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
      clear_net [$block findNet $name] "short beside an undone fix"
    }
  }
  return $undone
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "eco %s: extracted setup %.1f ps, hold %.1f ps" $step [expr {1e12 * $setup}] [expr {1e12 * $hold}]]

# ----------------------------------------------------------------------------
# Clock slew session
# ----------------------------------------------------------------------------

if {$step eq "clock"} {
  set before [snapshot]
  global_route -start_incremental
  set clock_fixes 0
  for {set round 1} {$round <= 3} {incr round} {
    set fixes [repair_clock_slew]
    incr clock_fixes $fixes
    if {!$fixes} break
  }
  puts "eco: $clock_fixes clock net repairs for slew"
  set kept_fixes 0
  if {!$clock_fixes} {
    puts "eco clock: no clock net over the margin, the routed database is kept"
    keep_routed detail_route eco_clock
  } else {
    legalize_changes $before {}
    # One marker round only: the shorts beside clock fixes stood through
    # every further round on T5 (three), T6 (two, with the nets near the
    # markers cleared too) and T8, at 10 to 25 minutes a round
    set violations [route_changes 1]
    set undone {}
    if {$violations > 0} {
      global_route -start_incremental
      set undone [undo_clock_fixes $before]
      if {[llength $undone] == $clock_fixes} {
        # With every fix undone, the routed database is the result, and
        # routing the restored cells again would only approach it
        puts "eco clock: every fix undone, so the routed database is kept and the slew misses stand"
        set violations -1
      } elseif {[llength $undone]} {
        set violations [route_changes]
      }
    }
    if {$violations < 0} {
      keep_routed detail_route eco_clock
    } elseif {$violations > 0} {
      puts "eco clock: $violations routing violations remain, so the routed database is kept and the slew misses stand"
      keep_routed detail_route eco_clock
    } else {
      save_stage eco_clock
      set kept_fixes [expr {$clock_fixes - [llength $undone]}]
      if {[llength $undone]} {
        puts "eco clock: [llength $undone] fixes undone, their slew misses stand"
      }
    }
  }
  set handle [open $build/eco_clock.fixes w]
  puts $handle $kept_fixes
  close $handle
  exit
}

# Setup repair, then hold repair up to the margin with the delay cells
# freed; only new, resized or moved cells and the extra cells named lose
# their wires, and those nets are routed again, with pin access computed
# again when access is set. Returns the violations left.
proc repair_and_route {extra_cells access} {
  global hold_cells eco_hold_margin
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_last_gasp
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
  set_dont_use $hold_cells
  legalize_changes $before $extra_cells
  return [route_changes 3 $access]
}

# ----------------------------------------------------------------------------
# Setup and hold session
# ----------------------------------------------------------------------------

if {$step eq "repair"} {

  set handle [open $build/eco_shift.cells]
  set shift_cells [split [string trim [read $handle]] \n]
  close $handle

  # Hold is repaired up to the flow's margin, not only where it misses: the
  # sign-off extraction read 0.6 ps less than the flow's on P10 (flow +1.4 ps,
  # sign-off +0.8 ps on lk_addr[2] to u_lookup.l1_addr[2] at FF), and a repair
  # on a miss alone left P10 with under 1 ps. In shift the same data paths
  # have the same slack (P10, sign-off S7: the ten worst hold endpoints at FF
  # are equal in func and shift), so this func session covers them; the paths
  # only shift times, into scan inputs, are the shift session's.
  # The worst pin's slew slack as a share of its limit, against the margin
  set slew_misses [sta::max_slew_violation_count]
  set slew_share [sta::max_slew_check_slack_limit]
  puts [format "eco: %d pins over their slew limit, worst slack %.1f%% of its limit" $slew_misses [expr {100 * $slew_share}]]
  if {1e12 * $setup >= $eco_setup_margin && 1e12 * $hold >= $eco_hold_margin
      && 100 * $slew_share >= $eco_slew_margin && ![llength $shift_cells]} {
    puts "eco: setup at least $eco_setup_margin ps, hold at least $eco_hold_margin ps and every slew at least $eco_slew_margin% under its limit, the routed database is kept"
    keep_routed eco_shift eco_repair
    exit
  }
  set violations [repair_and_route $shift_cells 1]
  if {$violations > 0} {
    puts "eco: $violations routing violations remain, so the clock session's database is kept and the misses stand"
    keep_routed eco_clock eco_repair
    exit
  }
  save_stage eco_repair
  exit
}

# ----------------------------------------------------------------------------
# Settle session
# ----------------------------------------------------------------------------

# One more round of the same repair on the extracted result of the last one;
# what it cannot route clean leaves the repair session's database standing
if {$step eq "settle"} {
  # The worst pin's slew slack as a share of its limit, against the margin
  set slew_misses [sta::max_slew_violation_count]
  set slew_share [sta::max_slew_check_slack_limit]
  puts [format "eco settle: %d pins over their slew limit, worst slack %.1f%% of its limit" $slew_misses [expr {100 * $slew_share}]]
  if {1e12 * $setup >= $eco_setup_margin && 1e12 * $hold >= $eco_hold_margin && 100 * $slew_share >= $eco_slew_margin} {
    puts "eco settle: setup at least $eco_setup_margin ps, hold at least $eco_hold_margin ps and every slew at least $eco_slew_margin% under its limit, the repaired database is kept"
    keep_routed eco_repair eco
    exit
  }
  # The resizer can stop on a net whose stored guides do not reach all of
  # its pins (R6: RSZ-0074 on net6849, 1 of 24 pins, after the repair
  # session's route of every net); this round's database is then left
  # unsaved and the repair session's stands, with its figures above
  if {[catch {repair_and_route {} 0} violations]} {
    puts "eco settle: the repair stopped with an error, so the repair session's database is kept: $violations"
    keep_routed eco_repair eco
    exit
  }
  if {$violations > 0} {
    puts "eco settle: $violations routing violations remain, so the repair session's database is kept"
    keep_routed eco_repair eco
    exit
  }
  save_stage eco
  exit
}
error "eco: no session for step $step"
