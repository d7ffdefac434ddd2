# ============================================================================
# finish.tcl : fill, final database, DEF and extracted timing
# ============================================================================

source flow/back_end.tcl
source flow/slew_check.tcl
set ::clock_tree_built 1
open_back_end eco_slew
set_propagated_clock [all_clocks]

proc count_taps {} {
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} { incr taps }
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set taps_before [count_taps]
filler_placement $fill_cells
check_placement -verbose
global_connect

set taps_after [count_taps]
puts "taps: $taps_after"
if {$taps_after != $taps_before} {
  error "fill changed the taps from $taps_before to $taps_after"
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

rename_clashing_nets

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_corners final
report_slew final
report_hold_buffers
