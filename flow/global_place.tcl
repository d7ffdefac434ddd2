# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/stage.tcl
open_stage scan_insert

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage global_place

save_stage global_place
