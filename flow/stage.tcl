# ============================================================================
# stage.tcl : database, library and constraint loading for each stage
# ============================================================================

source flow/settings.tcl

set build $::env(UCF_BUILD)
set_thread_count $threads

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# A constraint that names nothing would leave its paths untimed, so reading
# stops on the first such warning
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc constraints/ucf_func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "constraints/ucf_func.sdc names an object that does not exist"
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The platform gives the supply layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_parasitics
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Clock port of a register, followed back from its CLK pin through clock
# gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$name.timing.rpt
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}
