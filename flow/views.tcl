# ============================================================================
# views.tcl : abstract, timing model and constraints for integration
# ============================================================================

source flow/back_end.tcl
set ::clock_tree_built 1

# A timing model is written in a session of its own for each corner, since
# with both corners loaded the fast view takes the slow clock-to-output
set corner $::env(UCF_VIEW_CORNER)
set views  $build/views
file mkdir $views

define_corners $corner
foreach lib $slow_libs {
  if {$corner eq "fast" && ![string match */fake* $lib]} {
    regsub {_SS_} $lib {_FF_} lib
  }
  read_liberty $lib
}
read_db $build/final.odb
read_mode func
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# The clock ports' driving cell would be counted into every arc of the
# model, so the clocks are driven ideally here
set_drive 0 [get_ports {clk pclk}]

write_timing_model -library_name ucf_$corner $views/ucf_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ucf.lef
}
