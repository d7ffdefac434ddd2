# ============================================================================
# clock_report.tcl : clock arrival, skew and slew of the final layout
# ============================================================================

# The stage settings ask for eight threads, so the count given on the
# command line is taken back after them
set requested_threads [thread_count]
source flow/back_end.tcl
set_thread_count $requested_threads

# Limits, of which UCF_CLOCK_LIMITS may lower any (a Tcl dict, in ps)
set limits [dict create latency $latency_limit skew $skew_limit slew $clock_slew_limit]
if {[info exists ::env(UCF_CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(UCF_CLOCK_LIMITS)]
}

set reports $build/reports
if {[info exists ::env(UCF_CLOCK_REPORTS)]} {
  set reports $::env(UCF_CLOCK_REPORTS)
}

# ----------------------------------------------------------------------------
# One session a mode
# ----------------------------------------------------------------------------

# A mode's constraints cannot be unloaded from a session, so each mode is
# measured by a fresh run of this script
if {![info exists ::env(UCF_CLOCK_MODE)]} {
  file delete {*}[glob -nocomplain $reports/clock_summary.*.tsv]
  set failed 0
  foreach mode {func shift} {
    set ::env(UCF_CLOCK_MODE) $mode
    if {[catch {exec openroad -no_init -exit -threads $requested_threads [info script] \
                  >@ stdout 2>@ stderr}]} {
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
set run  $::env(UCF_RUN)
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

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# Loads of the scan_en tree, each with the value that it takes
proc scan_enable_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? 1 - $value : $value}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_enable_loads [$output getNet] $next]
        }
      }
    } elseif {![string match ICG* $master]} {
      lappend loads [list [string map {\\ {}} [$iterm getName]] $value]
    }
  }
  return $loads
}

# OpenSTA drops an ICG's unconditioned CLK to GCLK arc, its one rising arc,
# when SE = 1 makes the kit's fall arc condition "(ENA) + (!ENA * SE)" true.
# In shift the case on scan_en is moved to every load of its tree but the
# gates' SE pins, so that the report does not rest on the flow's library copy
# without that condition. The gates keep their func arcs, and the clock paths
# their delays.
if {$mode eq "shift"} {
  set held {0 {} 1 {}}
  foreach load [scan_enable_loads [[$block findBTerm scan_en] getNet] 1] {
    dict lappend held [lindex $load 1] [lindex $load 0]
  }
  unset_case_analysis [get_ports scan_en]
  dict for {value pins} $held {
    if {[llength $pins]} { set_case_analysis $value [get_pins $pins] }
  }
  puts "shift: case analysis on scan_en moved to [llength [dict get $held 1]] pins at 1\
    and [llength [dict get $held 0]] at 0"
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
      if {[[$inst getMaster] isBlock]} {
        dict set ::macro_pins [pin_name $iterm] [$inst getName]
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
# Port registers
# ----------------------------------------------------------------------------

# The registers on the paths from each interface's inputs and to its
# outputs, by their clock pins
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict lappend register_clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}

set interfaces {
  dg_in     {dg_valid dg_uop* dg_slot_valid* dg_addr*}
  dg_ready  {dg_ready}
  hint      {hint_*}
  lk_in     {lk_valid lk_addr*}
  lk_ready  {lk_ready}
  ln        {ln_*}
  apb       {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  scan      {scan_in* scan_out*}
}

set port_registers {}
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    set pins [get_fanout -from $inputs -flat -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set clock_pins {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $register_clock_pins $inst]} {
      lappend clock_pins {*}[dict get $register_clock_pins $inst]
    }
  }
  dict set port_registers $interface [lsort -unique $clock_pins]
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin in one corner, in ps
proc arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} {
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

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set macro_pins {}
set failures [dict create arrival 0 latency 0 skew 0 slew 0 structure 0]
proc fail {kind message} {
  puts "FAIL $message"
  dict incr ::failures $kind
}

file mkdir $reports
set summary [open $reports/clock_summary.$mode.tsv w]
puts $summary "# run\t$run"
puts $summary [join {section clock corner name count min_ps mean_ps max_ps skew_ps slew_ps} "\t"]

proc summary_row {section clock corner name count low mean high {skew -} {slew -}} {
  set numbers {}
  foreach value [list $low $mean $high $skew $slew] {
    lappend numbers [expr {$value eq "-" ? "-" : [format %.1f $value]}]
  }
  puts $::summary [join [list $section $clock $corner $name $count {*}$numbers] "\t"]
}

foreach clock {clk pclk} {
  lassign [walk_tree [[$block findBTerm $clock] getNet]] tree sinks
  foreach corner {slow fast} {
    set table [open $reports/clock.$mode.$corner.$clock.tsv w]
    puts $table "pin\tlatency_ps\tslew_ps"

    # Register and SRAM clock pins
    set arrivals {}
    foreach pin $sinks {
      set late [arrival $pin $corner]
      if {$late eq ""} {
        fail arrival "$mode $corner $clock $pin has no clock arrival"
        continue
      }
      dict set arrivals $pin $late
      if {$late > [dict get $limits latency]} {
        fail latency [format "%s %s %s latency %.1f ps at %s, limit %s" $mode $corner $clock \
          $late $pin [dict get $limits latency]]
      }
      puts $table [format "%s\t%.1f\t%.1f" $pin $late [slew $pin $corner]]
    }
    close $table

    # Every pin of the tree
    set steepest {0.0 none}
    foreach pin $tree {
      set value [slew $pin $corner]
      if {$value > [lindex $steepest 0]} { set steepest [list $value $pin] }
      if {$value > [dict get $limits slew]} {
        fail slew [format "%s %s %s slew %.1f ps at %s, limit %s" $mode $corner $clock \
          $value $pin [dict get $limits slew]]
      }
    }

    if {[dict size $arrivals] == 0} {
      fail structure "$mode $corner $clock reaches no register"
      continue
    }
    lassign [spread [dict values $arrivals]] count low mean high
    set skew [expr {$high - $low}]
    if {$clock eq "clk" && $skew > [dict get $limits skew]} {
      fail skew [format "%s %s clk skew %.1f ps, limit %s" $mode $corner $skew [dict get $limits skew]]
    }
    puts [format "%-5s %-4s %-4s sinks %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps  slew max %5.1f ps at %s (%d tree pins)" \
      $mode $corner $clock $count $low $mean $high $skew {*}$steepest [llength $tree]]
    summary_row tree $clock $corner sinks $count $low $mean $high $skew [lindex $steepest 0]

    # Port registers by interface
    dict for {interface pins} $port_registers {
      set times {}
      foreach pin $pins {
        if {[dict exists $arrivals $pin]} { lappend times [dict get $arrivals $pin] }
      }
      if {![llength $times]} continue
      lassign [spread $times] count low mean high
      puts [format "%-5s %-4s %-4s port registers %-8s %4d  min %6.1f mean %6.1f max %6.1f ps" \
        $mode $corner $clock $interface $count $low $mean $high]
      summary_row interface $clock $corner $interface $count $low $mean $high
    }

    # SRAM clock pins by instance
    set macro_times {}
    dict for {pin inst} $macro_pins {
      if {![dict exists $arrivals $pin]} continue
      set late [dict get $arrivals $pin]
      lappend macro_times $late
      summary_row sram $clock $corner $pin 1 $late $late $late
    }
    if {[llength $macro_times]} {
      set flop_times {}
      dict for {pin late} $arrivals {
        if {![dict exists $macro_pins $pin]} { lappend flop_times $late }
      }
      lassign [spread $macro_times] count low mean high
      set flop_mean [lindex [spread $flop_times] 2]
      puts [format "%-5s %-4s %-4s SRAM clock pins %d, min %.1f mean %.1f max %.1f ps, %.1f ps before the registers' mean" \
        $mode $corner $clock $count $low $mean $high [expr {$flop_mean - $mean}]]
      summary_row srams $clock $corner all $count $low $mean $high
    }
  }
}

# Every interface and every SRAM clock pin must be found on a tree
dict for {interface pins} $port_registers {
  if {![llength $pins]} {
    fail structure "$mode $interface has no port register"
  }
}
if {![dict size $macro_pins]} {
  fail structure "$mode no SRAM clock pin is on a clock tree"
}

set total 0
dict for {kind count} $failures {
  summary_row failures - - $kind $count - - -
  incr total $count
}
puts $summary "# end"
close $summary

if {$total} {
  puts "clock report $mode: $total failures"
  exit 1
}
puts "clock report $mode: PASS"
