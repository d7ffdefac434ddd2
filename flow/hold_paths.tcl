# ============================================================================
# hold_paths.tcl : the path that a hold buffer serves
# ============================================================================

# Sourced by cell_breakdown.tcl and check_targets.tcl.

# A hold buffer's fan-out is followed through buffers and inverters, and
# then through other logic one level at a time, up to the first level that
# reaches register, clock gate, macro or port pins. Those pins are its
# endpoints, and the buffer serves:
#   scan input     when every endpoint is an SI pin, since it then delays
#                  only the shift paths, whatever drives it
#   port input     when its input comes from an input port through buffers
#                  and inverters
#   macro input    when a macro pin is among its endpoints
#   register data  otherwise, the endpoints being D, SE or ENA pins
# An endpoint at a clock pin or an output port, or none within hold_depth
# levels of logic, leaves the buffer unclassified.
set hold_depth 8

proc passes {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc hold_endpoints {net} {
  set level [list $net]
  set seen {}
  for {set depth 0} {$depth <= $::hold_depth && [llength $level]} {incr depth} {
    set ends {}
    set next {}
    while {[llength $level]} {
      set level [lassign $level net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] { dict set ends output_port 1 }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          dict set ends macro 1
        } elseif {[passes $inst]} {
          set output [output_net $inst]
          if {$output ne ""} { lappend level $output }
        } elseif {[$master findMTerm CLK] ne "NULL"} {
          dict set ends [expr {$pin eq "SI" ? "scan" : $pin eq "CLK" ? "clock" : "register"}] 1
        } else {
          set output [output_net $inst]
          if {$output ne ""} { lappend next $output }
        }
      }
    }
    if {[dict size $ends]} { return [dict keys $ends] }
    set level $next
  }
  return {}
}

proc from_input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![passes $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc hold_path {inst} {
  set output [output_net $inst]
  if {$output eq ""} { return "" }
  set ends [hold_endpoints $output]
  if {![llength $ends] || "clock" in $ends || "output_port" in $ends} {
    set ::hold_reason "hold buffer with endpoints {$ends}"
    return ""
  }
  if {$ends eq "scan"} { return hold_scan }
  if {[from_input_port [[$inst findITerm A] getNet]]} { return hold_port }
  if {"macro" in $ends} { return hold_macro }
  return hold_register
}
