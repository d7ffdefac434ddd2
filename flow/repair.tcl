# ============================================================================
# repair.tcl : port buffers, electrical and setup repair
# ============================================================================

source flow/stage.tcl
open_stage scan_stitch

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -repair_tns 100 -skip_last_gasp

# New buffers take their supplies from the stored connection rules
global_connect

estimate_parasitics -placement
report_stage repair

save_stage repair
