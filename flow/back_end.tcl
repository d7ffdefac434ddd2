# ============================================================================
# back_end.tcl : corners, modes and databases of the back-end stages
# ============================================================================

source flow/stage.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set clock_buffers     {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5
set clock_layers      M4-M7
set hold_margin       15
# A scan input's link is a QN-to-SI net of a few microns within one leaf
# net or between leaf nets in tree order (scan_order.tcl), so its
# placement estimate differs little from the routed net; the tree stage
# repairs it to the ECO's margin plus 5 ps rather than to hold_margin, and
# so does the global route stage (route.tcl). On R1's tree with the chains
# in tree order, 2,046 of the 9,176 scan inputs had 10 to 15 ps of hold
# slack at FF before repair, and 116 less than 10.
set scan_hold_margin  10
set eco_hold_margin   5
set hold_pad_cell     BUFx2_ASAP7_75t_L
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set latency_limit     350
set skew_limit        80
set clock_slew_limit  60
set sram_early_limit  40

set fill_cells {
  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L
  DECAPx10_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The ICG's fall arc from CLK to GCLK holds when "(ENA) + (!ENA * SE)", so
# with SE held at 1 OpenSTA finds that condition always true and disables
# the unconditional arc beside it, which alone carries the rising edge. The
# registers behind every gate then have no clock in shift. A run-time copy
# of the sequential library without that condition is read instead.
proc gate_arc_library {lib} {
  if {![string match *_SEQ_* $lib]} { return $lib }
  set copy $::build/lib/[file tail $lib]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} { return $copy }
  file mkdir $::build/lib
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set dropped 0
  set previous ""
  foreach line $lines {
    if {[string match {*timing_type : combinational_fall;*} $previous]
        && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {!$dropped} { error "$lib: no clock gate fall arc condition found" }
  set handle [open $copy.new w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $copy.new $copy
  puts "$copy: $dropped clock gate arc conditions removed"
  return $copy
}

# The macros have a typical view only, so the same file serves both corners
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow [gate_arc_library $lib]
    if {![string match */fake* $lib]} {
      regsub {_SS_} $lib {_FF_} lib
    }
    read_liberty -corner fast [gate_arc_library $lib]
  }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

proc read_mode {mode} {
  set sdc constraints/ucf_$mode.sdc
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "$sdc names an object that does not exist"
  }
}

proc set_back_end_parasitics {} {
  set_parasitics
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::clock_layers
}

proc open_back_end {name {mode func}} {
  read_corner_libraries
  read_db $::build/$name.odb
  read_mode $mode
  set_back_end_parasitics
  set_dont_use $::dont_use_cells
}

# Verilog and SPEF cannot tell a net from an instance of the same name: a
# SPEF read back then gives such a net no wire (P5: 729 clock nets, 38 ps
# of setup hidden at SS). Every such net is renamed before anything is
# written.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
  return $renamed
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_corners {stage} {
  set reports $::build/reports
  file mkdir $reports
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "%s %s %-5s wns %8.1f ps  tns %10.1f ps" $stage $corner $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > $reports/$stage.$corner.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > $reports/$stage.$corner.hold.rpt
  }
  report_design_area
}

# Area of the buffers that hold repair added, against the standard cells
proc report_hold_buffers {} {
  set hold 0.0
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  puts [format "hold buffers %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $hold $cells [expr {100.0 * $hold / $cells}]]
}
