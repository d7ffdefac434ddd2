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
  unset_dont_use $hold_cells
  # Scan inputs to their own margin, then every other endpoint that shift
  # alone times (the scan ports) to the flow's
  set si_pins [get_pins */SI]
  repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 12
  set_false_path -hold -to $si_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12
  unset_path_exceptions -hold -to $si_pins
  set_dont_use $hold_cells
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

# One clock buffer ahead of a group of pins on one net, placed at their
# middle until the next legalization
proc insert_delay {iterms} {
  set block  [ord::get_db_block]
  set index  [incr ::delay_count]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set buffer [odb::dbInst_create $block $master clock_delay_$index]
  set net    [odb::dbNet_create $block clock_delay_${index}_net]
  $net setSigType CLOCK
  set driver_net [[lindex $iterms 0] getNet]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# Buffers ahead of each branch's pins, until the branch's mean arrival at SS
# is near the target. A buffer adds 25 to 40 ps, so one is added only where
# it leaves the branch at most about 15 ps late. Later rounds add what the
# first left short.
proc pad_branches {branches target {early {}}} {
  set added {}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {key iterms} $branches {
      dict set means $key [mean_arrival [branch_sinks $iterms] slow]
    }
    if {$round == 0} {
      set order [lsort -real -decreasing -stride 2 -index 1 $means]
      foreach {key mean} [lrange $order 0 15] {
        puts [format "latest branch %-48s %.1f ps" $key $mean]
      }
    }
    if {$round == 2} break
    set changed 0
    dict for {key mean} $means {
      set goal $target
      if {[dict exists $early $key]} { set goal [expr {$target - [dict get $early $key]}] }
      set count [expr {max(0, int(floor(($goal - $mean) / $::padding_step + 0.3)))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_delay [dict get $branches $key]
      }
      if {$count > 0} {
        dict incr added $key $count
        set changed 1
      }
    }
    if {!$changed} break
  }
  set spread {}
  dict for {key mean} $means {
    set count [expr {[dict exists $added $key] ? [dict get $added $key] : 0}]
    if {$count > 0} {
      puts [format "%-48s %2d delay buffers, mean arrival %.1f ps" $key $count $mean]
    }
    lappend spread $mean
  }
  puts [format "branch means after padding: %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# Register and macro clock pins below a branch's pins
proc branch_sinks {iterms} {
  set sinks {}
  foreach iterm $iterms {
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

# ----------------------------------------------------------------------------
# Clock gates at the leaves
# ----------------------------------------------------------------------------

# Synthesis gives one gate to each enable, up to 4,700 registers behind one
# gate. A tree below each such gate is five to seven levels deep, and the
# builder balances those trees against each other only coarsely (P4: 145 to
# 380 ps, 235 ps of skew). Each gate is therefore cloned into groups of at
# most gate_group registers that lie together, and each clone is placed
# among its registers. The register tree then has the clones as its leaves,
# one tree for all, and every enable is timed at a leaf gate whose clock
# comes a gate delay before its registers'.
set gate_group  16
set gate_master ICGx5_ASAP7_75t_L

# Registers spread along a port edge made groups up to 50 fF wide, and 220
# of their clock pins saw over 60 ps of slew at SS in P6 (make
# clock_report). A group whose registers span more than gate_span (width
# plus height) is split further.
set gate_span 30000

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Recursive bisection along the longer side into parts of nearly equal size,
# none over limit
# A part whose points span more than span (width plus height, in database
# units) is split in two even when it holds no more than limit points.
proc split_points {points limit {span 0}} {
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && $span > 0 && $width + $height > $span} { set parts 2 }
  if {$parts <= 1} { return [list $points] }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double($count) * $first_parts / $parts))}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
         [split_points [lrange $sorted $cut end] $limit $span]
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set leaf_gates {}
set gate_leaves {}
foreach gate $gates {
  set gate_name [$gate getName]
  set clock_in  [[$gate findITerm CLK] getNet]
  set enable    [[$gate findITerm ENA] getNet]
  set test      [[$gate findITerm SE] getNet]
  set output    [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [iterm_point $iterm]
  }
  set groups [split_points $points $gate_group $gate_span]
  $gate swapMaster [[ord::get_db] findMaster $gate_master]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone_name [string map {. _ \\ {} [ _ ] _} $gate_name]_clone_$index
      set clone [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $clone_name]
      set clone_net [odb::dbNet_create $block ${clone_name}_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm CLK] connect $clock_in
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test
      [$clone findITerm GCLK] connect $clone_net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    lassign [centre_of $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend leaf_gates $clone
    dict lappend gate_leaves $gate_name $clone
    incr index
  }
  puts [format "%-28s %5d registers, %3d leaf gates" $gate_name [llength $points] [llength $groups]]
}

# ----------------------------------------------------------------------------
# Enable trees of the leaf gates
# ----------------------------------------------------------------------------

# The leaf gates of one RTL gate share its enable net, up to 294 ENA pins
# across the die. Left to repair, that net became a chain of eight BUFx16f,
# and the far gates missed setup by 8.1 ps at SS (P5, sign-off S3). Each
# such net gets a buffer tree instead, built like the gates: the pins are
# split by bisection into groups of at most enable_group, one buffer at the
# middle of each group, and so on up until the net drives at most
# enable_group pins.
set enable_group  12
set enable_buffer BUFx6f_ASAP7_75t_L
set enable_count  0

proc enable_tree {net iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::enable_buffer]
  while {[llength $iterms] > $::enable_group} {
    set points [lmap iterm $iterms {iterm_point $iterm}]
    set inputs {}
    foreach group [split_points $points $::enable_group] {
      set index [incr ::enable_count]
      set buffer [odb::dbInst_create $block $master enable_buffer_$index]
      set output [odb::dbNet_create $block enable_buffer_${index}_net]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lassign [centre_of $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set iterms $inputs
  }
}

foreach gate $gates {
  set enable [[$gate findITerm ENA] getNet]
  set pins {}
  foreach iterm [$enable getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "ENA"
        && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > $enable_group} {
    set before $enable_count
    enable_tree $enable $pins
    puts [format "%-28s %3d enable pins, %3d enable buffers" [$gate getName] \
      [llength $pins] [expr {$enable_count - $before}]]
  }
}

detailed_placement
puts "leaf clock gates: [llength $leaf_gates]"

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

# Only the clk and pclk nets get a tree: each leaf gate drives its registers
# directly, where the builder would add two buffer levels below it. The
# builder takes the gates for macros, so their clusters are set by the macro
# options. Left at its defaults it drew 100 to 150 um leaf wires without a
# repeater, which made the far corners 100 ps late.
clock_tree_synthesis \
  -clk_nets {clk pclk} \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -apply_ndr none \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Last-level buffers at their gates
# ----------------------------------------------------------------------------

# The builder can leave a last-level buffer far from the gates it drives:
# in R5 one at x = 47 um drove gates up to x = 89 um, so the repeaters
# below took that branch west and back east, and it arrived at 365.9 ps at
# SS. Each last-level buffer of the gate tree is moved to the middle of its
# gates; the levels above keep the builder's places, which balance them.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend points [iterm_point $iterm] }
  }
  if {![llength $points]} continue
  set x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set master [$inst getMaster]
  set x [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}]
  set y [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 10000} { incr moved }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
puts "last-level buffers: $moved moved more than 10 um to the middle of their gates"

# ----------------------------------------------------------------------------
# Last-level buffers
# ----------------------------------------------------------------------------

# The builder ends every branch on a BUFx24 that drives about ten leaf gates
# within 40 um. Those 63 buffers drew 0.86 mW of the 3.38 mW of idle
# standard-cell power in P6, 15.33% of full load against 15% (make
# check-power), so they are given the smallest buffer of the tree's list.
set leaf_buffer BUFx12_ASAP7_75t_L
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq $leaf_buffer} continue
  $inst swapMaster [[ord::get_db] findMaster $leaf_buffer]
  incr resized
}
detailed_placement
puts "last-level buffers made $leaf_buffer: $resized"

# ----------------------------------------------------------------------------
# Leaf buffers of the free registers
# ----------------------------------------------------------------------------

# Registers without a gate hang on the register tree's last buffers, which
# drove up to 18 of them across the die in P5: 197.6 ps of clock slew at TT
# on u_lookup.l1_addr[39], behind 65 ps of wire (sign-off S3). They are
# grouped by bisection as the gated registers are, at most free_group to a
# leaf buffer at the group's middle.
#
# Each leaf buffer is fed from the nearest last-level buffer of the gate
# tree, as the macros are below, and the builder's own tree of the free
# registers is removed. That tree spans the die once the L1 flops sit at
# their west pins and the synchronizers at the east edge, and the builder
# put both its level-1 buffers at x = 87 um: the east branches arrived at
# 410 ps at SS and every other branch was padded up to them (1,319 pads
# below the gates against 367, 26.0 mW of full-load power against 23.3 mW
# on placement parasitics, run R5 of flow 2515932).
set free_group  12
set free_buffer BUFx6f_ASAP7_75t_L

proc gate_tree_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
  if {![llength $leaves]} { error "cts: no last-level buffer of the gate tree" }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    set d [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest [lindex $leaf 2]
      set distance $d
    }
  }
  return $nearest
}

# Free registers: those reached from the clk port through buffers only
proc free_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[free_registers $output] }
    } elseif {![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

set free_nets {}
foreach iterm [free_registers $clock_net] {
  dict lappend free_nets [[$iterm getNet] getName] $iterm
}
set gate_leaves_nets [gate_tree_leaves]
set free_leaves {}
set free_count 0
dict for {net_name iterms} $free_nets {
  set points [lmap iterm $iterms {iterm_point $iterm}]
  foreach group [split_points $points $free_group $gate_span] {
    set index [incr free_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $free_buffer] clkbuf_free_$index]
    set output [odb::dbNet_create $block clkbuf_free_${index}_net]
    $output setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [centre_of $group] x y
    [$buffer findITerm A] connect [nearest_leaf $gate_leaves_nets $x $y]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend free_leaves $buffer
  }
}
puts "free registers: [llength [free_registers $clock_net]] on [dict size $free_nets] tree nets, [llength $free_leaves] leaf buffers"

# Builder's free register tree
# What hangs below its root is now only its own buffers and dummy loads.
# They go, with the delay buffers between the clk port and that root.
set register_root [$block findInst clkbuf_regs_0_]
if {$register_root ne "NULL"} {
  set doomed [list $register_root]
  set net [[$register_root findITerm A] getNet]
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "cts: the register tree root is fed by [$net getName], not a buffer chain from clk"
    }
    lappend doomed $driver
    set net [[$driver findITerm A] getNet]
  }
  set frontier [list [[$register_root findITerm Y] getNet]]
  set nets {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match clkload* [$inst getName]]} {
          error "cts: [$inst getName] still hangs on the register tree net [$net getName]"
        }
        lappend doomed $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set frontier $next
  }
  foreach inst $doomed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $clock_net && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne $clock_net} { odb::dbNet_destroy $net }
  }
  puts "free register tree removed: [llength $doomed] buffers and dummy loads, [llength $nets] nets"
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the tree
# ----------------------------------------------------------------------------

# P5 fed the macros from a branch of its own, rooted at the clk pin, whose
# section wires of up to 150 um had no repeater: 161.7 ps on one wire at FF
# once extracted, which clocked the data macros 68 ps after their flops and
# left hold at FF 31.9 ps short (sign-off S3), with 366 ps of slew at the
# section buffer. Each macro now gets one buffer at its clock pin, fed from
# the nearest last-level buffer of the register tree, and is padded like a
# branch, sram_lead ahead of the registers' goal: within 42 to 10 ps before
# the latest register branch at SS.
set sram_buffer BUFx12_ASAP7_75t_L
set sram_lead   10.0

# A register file has two clock pins (rclk and wclk, 25 fF each). Behind a
# BUFx12 the six fill queue columns read 64 to 67 ps of slew at SS once
# extracted (P9, R4 and T5), over the 60 ps limit, and the ECO's resize of
# those buffers on the routed layout left five shorts in T5. A macro with
# more than one clock pin gets a BUFx16f from the start.
set sram_buffer_two_pins BUFx16f_ASAP7_75t_L

set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend leaf_nets [list $x $y $net]
}
puts "last-level tree nets: [llength $leaf_nets]"
if {![llength $leaf_nets]} { error "no last-level buffer of the register tree to feed the macros" }

set sram_leaves {}
set macros {}
foreach iterm $sram_pins {
  dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach leaf $leaf_nets {
    set d [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest [lindex $leaf 2]
      set distance $d
    }
  }
  set name   [string map {. _ \\ {} [ _ ] _} [$macro getName]]
  set master [expr {[llength $pins] > 1 ? $sram_buffer_two_pins : $sram_buffer}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clkbuf_${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $output
  foreach pin $pins { $pin connect $output }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_leaves $buffer
  puts [format "%-48s on %-24s %6.1f um away" [$macro getName] [$nearest getName] [expr {$distance / 1000.0}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repeaters on long tree nets
# ----------------------------------------------------------------------------

# The builder's last nets reach up to 132 um from their BUFx24, and free
# and macro buffers sit at their groups, up to 122 um from the tree net
# that feeds them. Those wires gave 54 tree buffer inputs over 60 ps of
# slew at SS on P7's extracted layout, worst 85.4 ps at clkbuf_leaf_60_clk/A.
# A net whose loads see more than tree_slew_goal at SS on placement
# parasitics has its loads split by bisection into groups of at most four
# within tree_group_span. Each group away from the driver gets repeaters
# evenly spaced on the way to it, at most tree_hop apart, the last one
# driving the group, and a lone load within tree_hop keeps its wire.
set tree_slew_goal  52.0
set tree_group_span 40000
set tree_near       20000
set tree_hop        85000
set repeat_buffer   BUFx16f_ASAP7_75t_L
set repeat_count    0

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A macro's clock pin lies at its edge, far from the macro's middle
proc pin_point {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} { return [iterm_point $iterm] }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc add_repeater {net x y} {
  set block  [ord::get_db_block]
  set index  [incr ::repeat_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::repeat_buffer] clkbuf_repeat_$index]
  set output [odb::dbNet_create $block clkbuf_repeat_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Worst slew at SS over a net's loads, in ps
proc load_slew {net} {
  set scenes [list [sta::find_scene slow]]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {$pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc repeat_net {net slew {hop 0}} {
  if {$hop == 0} { set hop $::tree_hop }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend points [pin_point $iterm]
    }
  }
  lassign [iterm_point $driver] origin_x origin_y
  set before $::repeat_count
  foreach group [split_points $points 4 $::tree_group_span] {
    lassign [centre_of $group] x y
    set reach [distance [list $origin_x $origin_y] [list $x $y]]
    if {$reach <= $::tree_near} continue

    # Repeaters evenly spaced on the way to the group, the last one driving it
    set count [expr {int(ceil(double($reach) / $hop)) - 1}]
    if {[llength $group] > 1} { set count [expr {max($count, 1)}] }
    if {$count == 0} continue
    set loads [lmap point $group {lindex $point 2}]
    for {set k $count} {$k >= 1} {incr k -1} {
      set hop_x [expr {$origin_x + ($x - $origin_x) * $k / ($count + 1)}]
      set hop_y [expr {$origin_y + ($y - $origin_y) * $k / ($count + 1)}]
      set buffer [add_repeater $net $hop_x $hop_y]
      set below [[$buffer findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $below
      }
      set loads [list [$buffer findITerm A]]
    }
  }
  puts [format "%-32s %3d loads, slew %5.1f ps, %3d repeaters" [$net getName] \
    [llength $points] $slew [expr {$::repeat_count - $before}]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set repeated 0
foreach net [tree_nets] {
  set slew [load_slew $net]
  if {$slew <= $tree_slew_goal} continue
  repeat_net $net $slew
  incr repeated
}
detailed_placement
puts "tree repeaters: $repeat_count on $repeated nets"

# A net whose loads all lie near its driver and still see too much slew
# has its driver made one size larger
set upsize {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach net [tree_nets] {
  set slew [load_slew $net]
  if {$slew <= $tree_slew_goal} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch $upsize $master]
    if {$index < 0 || $index == [llength $upsize] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $upsize [expr {$index + 1}]]]
    puts [format "%-32s slew %5.1f ps, driver %s made %s" [$net getName] $slew \
      [$inst getName] [lindex $upsize [expr {$index + 1}]]]
  }
}
detailed_placement

# A net still over the limit whose driver is already a BUFx24 cannot be
# mended by size. In T5, clknet_3_5_0_clk stood at 81.5 ps on placement
# parasitics and 66.9 ps once extracted: its BUFx24 drove leaf buffers 55
# and 63 um away on wires of their own, which tree_hop leaves alone, and
# four repeaters 40 um off. Such a net is repeated once more with half the
# hop, so that a lone load beyond tree_near gets a repeater too. Only a net
# over the limit itself is: on T7 this pass, taken from the 52 ps goal, also
# put a repeater 14 um from the BUFx24 of clknet_3_6_0_clk (52.3 ps), on the
# way to the latest branches, which rose from 320.3 to 336.0 ps; the padding
# of the other branches towards them grew from 283 to 591 pads, and the
# full-load power to 24.0471 mW.
estimate_parasitics -placement
sta::worst_slack_cmd max
set second_repeated 0
foreach net [tree_nets] {
  set slew [load_slew $net]
  if {$slew <= $clock_slew_limit} continue
  set largest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $upsize end]} {
      set largest 1
    }
  }
  if {!$largest} continue
  repeat_net $net $slew [expr {$tree_hop / 2}]
  incr second_repeated
}
detailed_placement
puts "tree repeaters, second pass: $second_repeated nets, $repeat_count repeaters in all"

# Worst slew at SS over every input pin of the tree, on placement parasitics
proc report_tree_slew {stage} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set over 0
  set worst 0.0
  set worst_net ""
  foreach net [tree_nets] {
    set slew [load_slew $net]
    if {$slew > $::clock_slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  puts [format "%s tree slew at SS: worst %.1f ps on %s, %d nets over %d ps" \
    $stage $worst $worst_net $over $::clock_slew_limit]
}
report_tree_slew repeaters

set open_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend open_buffers [$inst getName]
  }
}
puts "buffers without an output net: [llength $open_buffers] [lrange $open_buffers 0 9]"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The branches are the leaf gates, the leaf buffers of the free registers
# and the macros' buffers. Their mean arrivals at SS are read, and every
# branch more than a delay buffer early is padded towards the latest.
estimate_parasitics -placement
set branches {}
foreach gate $leaf_gates {
  dict set branches [[$gate findITerm CLK] getName] [list [$gate findITerm CLK]]
}
foreach buffer $free_leaves {
  dict set branches [[$buffer findITerm A] getName] [list [$buffer findITerm A]]
}

proc branch_spread {branches} {
  set means {}
  dict for {key iterms} $branches {
    dict set means $key [mean_arrival [branch_sinks $iterms] slow]
  }
  return $means
}

# Every other branch is padded towards the latest, and in P9 the latest
# were six lookup gates behind one BUFx12 last-level buffer driving eleven
# gates (53 ps from its input to theirs): 347.9 ps at SS against the
# latency limit of 350. For each branch within late_window of the latest,
# the nearest clock buffer above it that is not yet a BUFx24 is made one
# size larger, for up to three rounds, which lowers the padding target of
# every branch. The walk goes up to late_depth buffers above the branch,
# so that a buffer made larger does not leave its own driver with a slower
# edge.
set late_window 8.0
set late_depth  3
set late_sizes  {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

estimate_parasitics -placement
set means [branch_spread $branches]
set first_latest [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set resized {}
  dict for {key mean} $means {
    if {$mean < $latest - $late_window} continue
    set net [[lindex [dict get $branches $key] 0] getNet]
    for {set depth 0} {$depth < $late_depth} {incr depth} {
      set inst [net_driver $net]
      if {$inst eq "" || [dict exists $resized [$inst getName]]} break
      set size [lsearch $late_sizes [[$inst getMaster] getName]]
      if {$size < 0} break
      if {$size == [llength $late_sizes] - 1} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $late_sizes [expr {$size + 1}]]]
      dict set resized [$inst getName] [list $inst [lindex $late_sizes $size]]
      puts [format "late branch %-44s %.1f ps: %s made %s" $key $mean [$inst getName] \
        [lindex $late_sizes [expr {$size + 1}]]]
      break
    }
  }
  if {![dict size $resized]} break
  estimate_parasitics -placement
  set new_means [branch_spread $branches]
  set new_latest [tcl::mathfunc::max {*}[dict values $new_means]]

  # A larger buffer loads its driver more, and in a trial the second step
  # to BUFx24 made the latest branch later (338.9 to 343.6 ps); a round
  # that does not lower the latest is undone, and the resizing ends
  if {$new_latest > $latest - 0.5} {
    dict for {name item} $resized {
      lassign $item inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "late branches: round %d gave %.1f ps against %.1f, undone" $round $new_latest $latest]
    estimate_parasitics -placement
    break
  }
  set means $new_means
}
detailed_placement
set latest   [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
puts [format "latest branch before and after resizing: %.1f and %.1f ps" $first_latest $latest]
puts [format "register branches: %d, mean arrivals %.1f to %.1f ps" [dict size $branches] $earliest $latest]

# Registers that capture a clk input port
# The port budgets count from the mean register arrival with a hold budget
# of 0, so a capturing register later than the mean needs hold buffers on
# every bit of the port (P5: 512 port bits, -32 ps at FF after repair). Their
# branches are set early by input_lead instead, which costs the port paths
# no setup, since they have over 500 ps to spare.
proc capture_registers {patterns} {
  set found {}
  set frontier {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend frontier [$bterm getNet] }
    }
  }
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match ICG* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set input_lead 25.0
set capture [capture_registers {dg_* lk_*}]
set early {}
dict for {key iterms} $branches {
  foreach sink [branch_sinks $iterms] {
    regsub {/CLK$} $sink {} instance
    if {[dict exists $capture $instance]} {
      dict set early $key $input_lead
      break
    }
  }
}
puts "registers capturing clk inputs: [dict size $capture], in [dict size $early] branches"

# The macros join the branches with their own lead
foreach buffer $sram_leaves {
  set key [[$buffer findITerm A] getName]
  dict set branches $key [list [$buffer findITerm A]]
  dict set early $key $sram_lead
}

# A branch's padding drives one clock pin, so the smallest clock buffer
# serves; BUFx4 pads drew 1.96 mW in idle in P5
set clock_delay_buffer BUFx2_ASAP7_75t_L
set shared_pad_limit   BUFx12_ASAP7_75t_L
set padding_step      32.0
set padding_target    [expr {$latest - 10.0}]
set delay_count 0

# ----------------------------------------------------------------------------
# Shared padding
# ----------------------------------------------------------------------------

# Padding each branch on its own took 724 BUFx4 in P5, which ran with the
# clock in idle and drew 1.96 of its 4.30 mW (make check-power). Where every
# branch below a tree net needs a buffer, one buffer at the net's root
# serves them all, so the whole buffers that all branches below a net need
# are put there, sized as the net's driver up to BUFx12, and only the rest
# at the branches.
proc branch_counts {branches target early} {
  set counts {}
  dict for {key iterms} $branches {
    set goal $target
    if {[dict exists $early $key]} { set goal [expr {$target - [dict get $early $key]}] }
    set mean [mean_arrival [branch_sinks $iterms] slow]
    dict set counts $key [expr {max(0, int(floor(($goal - $mean) / $::padding_step)))}]
  }
  return $counts
}

proc subtree_need {net counts} {
  set need ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set key [$iterm getName]
    set inst [$iterm getInst]
    if {[dict exists $counts $key]} {
      set n [dict get $counts $key]
    } elseif {[string match BUF* [[$inst getMaster] getName]]
              && [[$inst findITerm Y] getNet] ne "NULL"} {
      set n [subtree_need [[$inst findITerm Y] getNet] $counts]
    } else {
      set n 0
    }
    if {$need eq "" || $n < $need} { set need $n }
  }
  if {$need eq ""} { return 0 }
  return $need
}

# Buffers of the driver's size between a net's driver and all its loads
proc pad_net {net count} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return $net }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]] || [$master getName] in {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} {
    set master [[ord::get_db] findMaster $::shared_pad_limit]
  }
  lassign [[$driver getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set index  [incr ::delay_count]
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    set output [odb::dbNet_create $block clock_delay_${index}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

proc share_padding {net carried counts} {
  set need [subtree_need $net $counts]
  set extra [expr {$need - $carried}]
  if {$extra > 0 && ![llength [$net getBTerms]]} {
    set net [pad_net $net $extra]
    incr ::shared_buffers $extra
    incr ::shared_nets
    set carried $need
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $counts [$iterm getName]]} {
      incr ::shared_saved $carried
      continue
    }
    # The builder's dummy loads are buffers with no output net
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      share_padding [[$inst findITerm Y] getNet] $carried $counts
    }
  }
}

estimate_parasitics -placement
set counts [branch_counts $branches $padding_target $early]
set shared_buffers 0
set shared_nets 0
set shared_saved 0
share_padding $clock_net 0 $counts
set branch_total 0
dict for {key count} $counts { incr branch_total $count }
puts "shared padding: $shared_buffers buffers on $shared_nets nets, in place of $shared_saved of $branch_total at the branches"
detailed_placement

pad_branches $branches $padding_target $early
detailed_placement

# ----------------------------------------------------------------------------
# Padding below the leaf gates
# ----------------------------------------------------------------------------

# Padding ahead of a leaf gate runs with the clock while the gate is closed:
# in P9 the 878 BUFx2 and 46 BUFx12 pads drew 1.85 of the 4.05 mW of idle
# standard-cell power, 17.33% of full load against 15% (make check-power).
# A pad between the gate and its registers delays them as much but stops
# with the gate. It makes the gate's own clock that much earlier, which
# shortens the setup of its enable, so a gate's pads go below it only as far
# as its ENA setup slack at SS stays at least below_margin; the rest stay
# above. The last pad below drives the gate's registers, as the gate did,
# so it is a leaf buffer of the free registers' size; the others are BUFx2.
set below_margin  25.0
set below_step    35.0
set below_last    BUFx6f_ASAP7_75t_L
set below_count   0

# Pads that drive the gate's clock pin alone, nearest the gate first
proc pads_above {gate} {
  set pads {}
  set iterm [$gate findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
    if {[[$driver getMaster] getName] ne $::clock_delay_buffer} break
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
  return $pads
}

proc pad_below {gate count} {
  set block  [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set loads  [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  lassign [$gate getLocation] x y
  set net $output
  for {set i 1} {$i <= $count} {incr i} {
    set master [expr {$i == $count ? $::below_last : $::clock_delay_buffer}]
    set index  [incr ::below_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_late_$index]
    set below  [odb::dbNet_create $block clock_late_${index}_net]
    $below setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $below
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc enable_slacks {} {
  set slacks {}
  foreach path_end [find_timing_paths -to [lmap gate $::leaf_gates {get_pins [$gate getName]/ENA}] \
                      -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [[$path_end vertex] pin]] [expr {1e12 * [$path_end slack]}]
  }
  return $slacks
}

proc pad_below_gates {} {
  estimate_parasitics -placement
  set enable_slack [enable_slacks]
  set moved 0
  set kept  0
  set gates_below 0
  set rooms {}
  foreach gate $::leaf_gates {
    set pads [pads_above $gate]
    if {![llength $pads]} continue
    set pin [$gate getName]/ENA
    if {![dict exists $enable_slack $pin]} { error "no setup path ends at $pin" }
    set room [expr {int(floor(([dict get $enable_slack $pin] - $::below_margin) / $::below_step))}]
    set count [expr {max(0, min([llength $pads], $room))}]
    dict incr rooms [expr {min(max($room, 0), 4)}]
    incr kept [expr {[llength $pads] - $count}]
    if {$count == 0} continue
    foreach pad [lrange $pads 0 [expr {$count - 1}]] {
      bypass_buffer $pad
    }
    pad_below $gate $count
    incr moved $count
    incr gates_below
  }
  detailed_placement
  puts "padding below leaf gates: $moved pads below $gates_below gates, $kept left above for enable setup"
  foreach room [lsort -integer [dict keys $rooms]] {
    puts "  gates with pads above and room for $room pads below: [dict get $rooms $room]"
  }

  estimate_parasitics -placement
  set spread {}
  dict for {key iterms} $::branches {
    lappend spread [mean_arrival [branch_sinks $iterms] slow]
  }
  puts [format "branch means with padding below the gates: %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  set worst 1e9
  dict for {pin slack} [enable_slacks] { set worst [expr {min($worst, $slack)}] }
  puts [format "worst leaf gate enable setup at SS: %.1f ps" $worst]
  report_tree_slew below
}

report_tree_slew padded
write_db $build/cts_registers.odb
report_clock_latency -clocks clk > $build/reports/cts_registers.latency.rpt
if {[info exists ::env(UCF_CTS_PROBE)]} { exit }

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# The leaf groups and their arrivals are fixed from here on (the pads that
# go below the gates later delay the gates' registers as the pads above
# did), so the chains are stitched again on them before any hold repair
source flow/scan_order.tcl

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

# Pads go below the gates on repaired enables, and the enables that this
# leaves short are repaired again
pad_below_gates
repair_timing -setup -repair_tns 100 -skip_last_gasp

# A hold miss that the buffer budget cannot cover is left for the routed
# database, so the limit is reported rather than stopping the stage
# The kit's delay cells give four times a BUFx2's delay in about twice its
# area, so they are freed for hold repair alone
unset_dont_use $hold_cells
# Scan inputs are the shift session's, which repairs them to their own
# margin (back_end.tcl)
set_false_path -hold -to [get_pins */SI]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts
report_hold_buffers

save_stage cts
