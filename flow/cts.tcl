# ============================================================================
# cts.tcl : clock trees, SRAM clock branch and post-tree repair
# ============================================================================

source flow/back_end.tcl

# ----------------------------------------------------------------------------
# Scan shift hold
# ----------------------------------------------------------------------------

# The chains are timed in shift alone, so a second run of this script in
# that mode repairs their hold on the finished tree
if {[info exists ::env(UCF_MODE)] && $::env(UCF_MODE) eq "shift"} {
  set ::clock_tree_built 1
  open_back_end cts shift
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_corners cts_shift_initial

  # Case analysis holds scan_en and scan_mode in both modes, which hides
  # their 9,200 loads from repair, so they are freed for the electrical repair
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12
  detailed_placement
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  report_corners cts_shift
  report_hold_buffers
  save_stage cts
  exit
}

open_back_end detail_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree traversal
# ----------------------------------------------------------------------------

proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match ICG* $name] || [string match INV* $name]}
}

# Register and macro clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

# A buffer taken out of the tree hands its loads to its input net
proc bypass_buffer {inst} {
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Latest rising arrival at a pin in one corner, in ps
proc clock_arrival {pin_name corner} {
  set vertex [lindex [[get_pins [string map {\\ {}} $pin_name]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} { error "no clocked pin among [llength $pins]" }
  expr {$sum / $count}
}

# One clock buffer ahead of a pin, placed on top of its cell until the
# next legalization
proc insert_delay {iterm} {
  set block  [ord::get_db_block]
  set index  [incr ::delay_count]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set buffer [odb::dbInst_create $block $master clock_delay_$index]
  set net    [odb::dbNet_create $block clock_delay_$index]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Buffers ahead of each branch's input pin, until the branch's mean arrival
# at SS reaches the target. A delay buffer adds about 25 ps, and a second
# round corrects the count.
proc pad_branches {branches target} {
  set block [ord::get_db_block]
  set added {}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {input sinks} $branches {
      dict set means $input [mean_arrival $sinks slow]
    }
    if {$round == 2} break
    set changed 0
    dict for {input mean} $means {
      set count [expr {int(($target - $mean + 8.0) / 25.0)}]
      for {set i 0} {$i < $count} {incr i} {
        insert_delay [$block findITerm $input]
      }
      if {$count > 0} {
        dict incr added $input $count
        set changed 1
      }
    }
    if {!$changed} break
  }
  dict for {input mean} $means {
    set count [expr {[dict exists $added $input] ? [dict get $added $input] : 0}]
    puts [format "%-40s %2d delay buffers, mean arrival %.1f ps" $input $count $mean]
  }
}

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The gates sit in one row just inside the core below the clk pin, so that
# the ungated trunk stays short and each gated tree starts at the root
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core      [$block getCoreArea]
set row_y     [expr {[$core yMax] - 4 * 270}]

# The F1 gate opens on the decode port's valid, so it stays beside F1 where
# its clock arrives with the flops' own, and only the other gates go to the root
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && ![string match u_f1_gate* [$inst getName]]} {
    lappend gates $inst
  }
}
set gate_x [expr {$pin_x - [llength $gates] * 2000}]
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  $gate setLocation $gate_x $row_y
  $gate setPlacementStatus PLACED
  incr gate_x 4000
}
detailed_placement

# The tree builder moves clock gates to the middle of their registers, so
# they are held where they are
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
puts "root clock gates: [llength $gates]"

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own and clock them
# far ahead of the flops, so they are hung on the built tree instead
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM clock pins: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The builder buffers the five gates beside the pin in up to two levels and
# delays the ungated flops to match. The pin drives the gates directly
# instead, and every branch is then padded to the latest one.
set trunk {}
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
while {[llength $loads]} {
  set loads [lassign $loads iterm]
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] || [string match *regs* [$inst getName]]} continue
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    odb::dbInst_destroy $inst
    continue
  }
  lappend trunk $inst
  foreach load [$output_net getITerms] {
    lappend loads $load
  }
}
puts "trunk buffers removed: [llength $trunk]"
foreach inst $trunk {
  bypass_buffer $inst
}
estimate_parasitics -placement

set branches {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![is_clock_cell $inst]} continue
  set output_net "NULL"
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} { set output_net [$other getNet] }
  }
  if {$output_net eq "NULL"} continue
  dict set branches [$iterm getName] [clock_sinks $output_net]
}

set latest 0.0
dict for {input sinks} $branches {
  set mean [mean_arrival $sinks slow]
  puts [format "%-40s %5d sinks, mean arrival %.1f ps" $input [llength $sinks] $mean]
  set latest [expr {max($latest, $mean)}]
}

set clock_delay_buffer BUFx8_ASAP7_75t_L
set delay_count 0
pad_branches $branches $latest
write_db $build/cts_registers.odb

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------

# Root beside the clk pin, one buffer for each section of a macro band up
# to 110 um long, and one for each macro at its clock pins. A macro clock pin
# loads 25 fF, so no buffer drives more than one macro.
proc clock_buffer {name input_net output_net x y} {
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set sram_net    [new_clock_net sram_clk]
set root_buffer [clock_buffer sram_clk_root $clock_net $sram_net [expr {$pin_x + 12000}] $row_y]

set macros {}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend macros [$iterm getInst] [list $x $y $iterm]
}

set bands {}
dict for {macro pins} $macros {
  set band [lindex [$macro getLocation] 1]
  dict lappend bands $band [concat [lrange [lindex $pins 0] 0 1] [list $macro]]
}

set section_span 110000
set sram_groups {}
set section_count 0
dict for {band entries} $bands {
  set entries [lsort -integer -index 0 $entries]
  set sections {}
  set section {}
  foreach entry $entries {
    if {[llength $section] && [lindex $entry 0] - [lindex $section 0 0] > $section_span} {
      lappend sections $section
      set section {}
    }
    lappend section $entry
  }
  lappend sections $section

  foreach section $sections {
    set sum_x 0
    set top_y 0
    foreach entry $section {
      incr sum_x [lindex $entry 0]
      set top_y [expr {max($top_y, [lindex $entry 1])}]
    }
    set section_net [new_clock_net sram_clk_section_$section_count]
    clock_buffer sram_clk_section_$section_count $sram_net $section_net \
      [expr {$sum_x / [llength $section]}] $top_y

    foreach entry $section {
      set macro [lindex $entry 2]
      set name  [string map {. _ \\ {} [ _ ] _} [$macro getName]]
      set macro_net [new_clock_net clk_$name]
      clock_buffer clkbuf_$name $section_net $macro_net {*}[lrange $entry 0 1]
      foreach pin [dict get $macros $macro] {
        [lindex $pin 2] connect $macro_net
        dict lappend sram_groups clkbuf_$name/A [[lindex $pin 2] getName]
      }
    }
    puts "SRAM clock section $section_count: [llength $section] macros"
    incr section_count
  }
}
detailed_placement
$root_buffer setPlacementStatus FIRM

# Each group is padded on its own, since the bands lie at different
# distances from the root
set sram_target [expr {$latest - 30}]
pad_branches $sram_groups $sram_target
foreach inst [concat $gates [list $root_buffer]] {
  $inst setPlacementStatus PLACED
}

detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk} > $build/reports/cts.latency.rpt
report_corners cts_tree
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree exists
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_last_gasp

# A hold miss that the buffer budget cannot cover is left for the routed
# database, so the limit is reported rather than stopping the stage
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts
report_hold_buffers

save_stage cts
