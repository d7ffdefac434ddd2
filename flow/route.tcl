# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

source flow/back_end.tcl
set ::clock_tree_built 1

set step $::env(UCF_ROUTE)

# Hold margin at global route. A margin of 20 ps took 3,192 hold buffers on
# P7's tree, 15 ps took 390.
set route_hold_margin 15

# Scan paths in the func session: scan_en and scan_mode free, scan inputs
# timed; and back to func
proc free_scan {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -from [get_ports scan_in*]
}
proc hold_scan {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set_false_path -from [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  open_back_end cts
  set_propagated_clock [all_clocks]

  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  pin_access
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build/reports/global_route.congestion.rpt \
    -verbose

  estimate_parasitics -global_routing
  report_corners global_route_initial

  # Repair on routed parasitics; moved cells are routed again in place
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  unset_dont_use $hold_cells
  # Scan inputs are repaired last, to their own margin (back_end.tcl)
  set si_pins [get_pins */SI]
  set_false_path -hold -to $si_pins
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 12

  # The scan chains are timed in shift alone, and the tree stage repaired
  # them on placement parasitics only: P6 missed shift hold by up to 14.7 ps
  # at FF on a scan input port (sign-off S4). With scan_en and scan_mode
  # held at 1, this timer passes no edge through a clock gate and leaves
  # 8,995 registers untimed, so the chains are repaired here in the func
  # session with both freed and the scan input ports timed: every register
  # is then timed through both inputs of its scan mux. Hold checks do not
  # depend on the clock period, and both modes have 10 ps of hold
  # uncertainty.
  free_scan
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 12
  unset_path_exceptions -hold -to $si_pins
  repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 12
  hold_scan
  estimate_parasitics -global_routing
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $build/reports/global_route.incremental.rpt
  global_connect

  estimate_parasitics -global_routing
  report_corners global_route
  report_hold_buffers
  free_scan
  estimate_parasitics -global_routing
  report_corners global_route_scan
  hold_scan
  save_stage global_route
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  open_back_end global_route
  set_propagated_clock [all_clocks]

  detailed_route \
    -output_drc $build/reports/detail_route.drc.rpt \
    -drc_report_iter_step 10 \
    -save_guide_updates \
    -verbose 1

  set violations [detailed_route_num_drvs]
  puts "detail_route violations: $violations"
  save_stage detail_route
}
