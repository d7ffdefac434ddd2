# ============================================================================
# clock_report.tcl : clock latency, skew and slew of the final layout
# ============================================================================

source flow/back_end.tcl

# Limits, of which UCF_CLOCK_LIMITS may lower any (a Tcl dict, in ps)
set limits [dict create latency $latency_limit skew $skew_limit slew $clock_slew_limit]
if {[info exists ::env(UCF_CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(UCF_CLOCK_LIMITS)]
}

# ----------------------------------------------------------------------------
# One session a mode
# ----------------------------------------------------------------------------

# A mode's constraints cannot be unloaded from a session, so each mode is
# measured by a fresh run of this script
if {![info exists ::env(UCF_CLOCK_MODE)]} {
  set failed 0
  foreach mode {func shift} {
    set ::env(UCF_CLOCK_MODE) $mode
    if {[catch {exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  unset ::env(UCF_CLOCK_MODE)
  if {$failed} {
    puts "clock report: FAIL"
    exit 1
  }
  puts "clock report: PASS"
  exit 0
}

set mode $::env(UCF_CLOCK_MODE)
set spef $build/final.spef
if {![file exists $spef]} {
  error "$spef is missing: the clock report needs the extracted final layout"
}

read_corner_libraries
read_db $build/final.odb
set ::clock_tree_built 1
read_mode $mode
set_back_end_parasitics
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match ICG* $name] || [string match INV* $name]}
}

proc pin_name {iterm} {
  string map {\\ {}} [$iterm getName]
}

# Every pin on the tree below a net, and the register and macro clock pins
# where it ends
proc walk_tree {net} {
  set tree {}
  set sinks {}
  foreach iterm [$net getITerms] {
    lappend tree [pin_name $iterm]
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_cell $inst]} {
      lappend sinks [pin_name $iterm]
      dict set ::sink_iterms [pin_name $iterm] $iterm
      if {[[$inst getMaster] isBlock]} {
        dict set ::macro_pins [pin_name $iterm] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [walk_tree [$output getNet]] below_tree below_sinks
        lappend tree {*}$below_tree
        lappend sinks {*}$below_sinks
      }
    }
  }
  list [lsort -unique $tree] $sinks
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, so in shift the registers behind the gates get no arrival here. The
# sign-off command times them, and this report leaves them out.
proc behind_gate {pin} {
  set iterm [dict get $::sink_iterms $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return 0 }
  }
  return 0
}

# Arrival of the rising clock edge at a pin in one corner, in ps
proc arrival {pin side corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $scenes max 0 3]
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_pins {}
set sink_iterms {}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

file mkdir $build/reports
foreach clock {clk pclk} {
  lassign [walk_tree [[$block findBTerm $clock] getNet]] tree sinks
  foreach corner {slow fast} {
    set table [open $build/reports/clock.$mode.$corner.$clock.tsv w]
    puts $table "pin\tlatency_ps\tslew_ps"

    set latest ""
    set earliest ""
    set total 0.0
    set clocked 0
    set unclocked 0
    foreach pin $sinks {
      set late [arrival $pin max $corner]
      if {$late eq "" && $mode eq "shift" && [behind_gate $pin]} {
        incr unclocked
        continue
      }
      if {$late eq ""} {
        fail "$mode $corner $clock $pin has no clock arrival"
        continue
      }
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin] }
      if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $pin] }
      set total [expr {$total + $late}]
      incr clocked
      if {$late > [dict get $limits latency]} {
        fail [format "%s %s %s latency %.1f ps at %s, limit %s" $mode $corner $clock \
          $late $pin [dict get $limits latency]]
      }
      puts $table [format "%s\t%.1f\t%.1f" $pin $late [slew $pin $corner]]
    }

    set steepest {0.0 none}
    foreach pin $tree {
      set value [slew $pin $corner]
      if {$value > [lindex $steepest 0]} { set steepest [list $value $pin] }
      if {$value > [dict get $limits slew]} {
        fail [format "%s %s %s slew %.1f ps at %s, limit %s" $mode $corner $clock \
          $value $pin [dict get $limits slew]]
      }
    }
    close $table

    if {$clocked == 0} {
      fail "$mode $corner $clock reaches no register"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    if {$clock eq "clk" && $skew > [dict get $limits skew]} {
      fail [format "%s %s clk skew %.1f ps from %s to %s, limit %s" $mode $corner \
        $skew [lindex $earliest 1] [lindex $latest 1] [dict get $limits skew]]
    }
    if {$unclocked} {
      puts "$mode $corner $clock: $unclocked registers behind clock gates have no arrival in this timer and are left out"
    }
    puts [format "%-5s %-4s %-4s sinks %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  slew max %5.1f ps (%d tree pins)" \
      $mode $corner $clock $clocked [lindex $earliest 0] [expr {$total / $clocked}] \
      [lindex $latest 0] $skew [lindex $steepest 0] [llength $tree]]
  }
}

# SRAM clock pins against the flops around them
foreach corner {slow fast} {
  set flops {}
  set macros {}
  lassign [walk_tree [[$block findBTerm clk] getNet]] tree sinks
  foreach pin $sinks {
    set late [arrival $pin max $corner]
    if {$late eq ""} continue
    if {[dict exists $macro_pins $pin]} {
      lappend macros $late
    } else {
      lappend flops $late
    }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
  puts [format "%-5s %-4s SRAM clock pins %d, mean %.1f ps, %.1f ps before the flops' mean" \
    $mode $corner [llength $macros] $macro_mean [expr {$flop_mean - $macro_mean}]]
}

if {$failures} {
  puts "clock report $mode: $failures failures"
  exit 1
}
puts "clock report $mode: PASS"
