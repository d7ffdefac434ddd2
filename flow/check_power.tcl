# ============================================================================
# check_power.tcl : idle against full-load standard-cell power
# ============================================================================

source flow/settings.tcl

set idle_limit_pct 15.0
if {[info exists ::env(UCF_IDLE_LIMIT_PCT)]} { set idle_limit_pct $::env(UCF_IDLE_LIMIT_PCT) }

# Release 1.1 goal: full-load standard-cell power lower than release 1.0's,
# 24.0068 mW by this check on run R1
set full_limit_mw 24.0068
if {[info exists ::env(UCF_FULL_LIMIT_MW)]} { set full_limit_mw $::env(UCF_FULL_LIMIT_MW) }

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

# LVT TT libraries, with the RVT and SLVT ones for any such cell. The macros
# have one view only, and their power is a fixed figure of the limits, so
# they are read for their pins and left out of the comparison.
read_db $::env(UCF_CHECK_DB)
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
foreach {flavour corner_name} {L LVT R RVT SL SLVT} {
  if {![dict exists $flavours $flavour]} continue
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${corner_name}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_sdc constraints/ucf_func.sdc
set supply_volts 0.70
source $platform_dir/setRC.tcl

# A routed database is read with the extraction that the finish stage
# writes beside it, and a placed one with estimates from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(UCF_CHECK_DB)].spef
  if {[info exists ::env(UCF_POWER_SPEF)]} { set spef $::env(UCF_POWER_SPEF) }
  if {![file exists $spef]} {
    error "power check: the database is routed and its extraction $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

set clock_gates {
  u_f1_gate.u_gate
  u_fill_gate.u_gate
  u_lookup_gate.u_gate
  u_queue_gate.u_gate
  u_replace_gate.u_gate
  u_counter_gate.u_gate
}

proc window_power {window vcd} {
  if {![file exists $vcd]} {
    fail "no activity file $vcd for the $window window"
    return [dict create standard 0.0 macro 0.0 total 0.0]
  }
  read_vcd -scope ucf_power_tb/dut $vcd
  report_activity_annotation

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts "$window window"
  puts $report

  set power [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set power $group $total
    }
  }
  foreach group {Macro Pad Total} {
    if {![dict exists $power $group]} {
      fail "report_power of the $window window has no $group row"
      dict set power $group 0.0
    }
  }
  set standard [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]

  # A clock net driven straight from its port is charged by no cell, so
  # report_power leaves it out. Before the tree is built that is the whole
  # clk net with the macro clock pins, so its C V^2 f is added here.
  foreach port {clk pclk} {
    set net [sta::find_net $port]
    set capacitance [$net capacitance [sta::cmd_scene] max]
    set density [lindex [get_property [get_ports $port] activity] 0]
    set port_power [expr {0.5 * $capacitance * $::supply_volts * $::supply_volts * $density}]
    puts [format "%-5s port net  %8.2f fF  %10.4e transitions/s  %8.4f mW" $port \
      [expr {$capacitance * 1e15}] $density [expr {1e3 * $port_power}]]
    set standard [expr {$standard + $port_power}]
  }
  return [dict create standard $standard macro [dict get $power Macro] total [dict get $power Total]]
}

set full [window_power full $::env(UCF_POWER_FULL_VCD)]

# Clock gate outputs in full load, for comparison with idle below
foreach gate $clock_gates {
  set full_gate($gate) [get_property [get_pins $gate/GCLK] activity]
}

set idle [window_power idle $::env(UCF_POWER_IDLE_VCD)]

# ----------------------------------------------------------------------------
# Clock gates in idle
# ----------------------------------------------------------------------------

# With no groups, lookups or queued lines every gate must be closed, so its
# output toggles at under 1 % of the clock rate
set clock_rate [get_property [get_pins u_f1_gate.u_gate/CLK] activity]
puts [format "%-24s %14s %14s" "clock gate" "full load" "idle"]
foreach gate $clock_gates {
  set idle_gate [get_property [get_pins $gate/GCLK] activity]
  puts [format "%-24s %14s %14s  %s" $gate [lindex $full_gate($gate) 0] [lindex $idle_gate 0] [lindex $idle_gate 2]]
  if {[lindex $idle_gate 0] > 0.01 * [lindex $clock_rate 0]} {
    fail "$gate is open in idle: GCLK activity [lindex $idle_gate 0] against clk [lindex $clock_rate 0]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set full_mw [expr {1e3 * [dict get $full standard]}]
set idle_mw [expr {1e3 * [dict get $idle standard]}]
puts [format "standard cells, full load   %9.4f mW  (macros by Liberty %.4f mW, not counted)" \
  $full_mw [expr {1e3 * [dict get $full macro]}]]
puts [format "standard cells, idle        %9.4f mW  (macros by Liberty %.4f mW, not counted)" \
  $idle_mw [expr {1e3 * [dict get $idle macro]}]]
if {$full_mw <= 0.0} {
  fail "full-load standard-cell power is $full_mw mW"
  set full_mw 1.0
}
puts [format "full load against release 1.0  %9.4f mW  (goal lower than %s mW)" $full_mw $full_limit_mw]
if {!($full_mw < $full_limit_mw)} {
  fail [format "full-load standard-cell power is %.4f mW, not lower than %s mW" $full_mw $full_limit_mw]
}
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
puts [format "idle / full load            %9.2f %%  (limit at most %s %%)" $ratio_pct $idle_limit_pct]
puts "parasitics of both windows: $parasitics"
if {$ratio_pct > $idle_limit_pct} {
  fail [format "idle standard-cell power is %.2f %% of full load, more than %s %%" \
    $ratio_pct $idle_limit_pct]
}

if {[llength $failures]} {
  error "power check: [llength $failures] failures"
}
puts "power check: passed"
