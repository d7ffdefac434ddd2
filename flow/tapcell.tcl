# ============================================================================
# tapcell.tcl : rows cut around macros, well taps
# ============================================================================

source flow/stage.tcl
open_stage pin_place

# Rows stop a halo short of every macro and end on a tap, so that the short
# rows beside the macros and in their channels keep their wells tied
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

save_stage tapcell
