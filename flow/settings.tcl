# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_64x64.lib]

set site_name  asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Cells the flow never places: the platform's weak drivers, and DFFHQx4,
# which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization  0.52
set utilization_tolerance 0.005
set aspect_ratio 2.0
set core_margin  2.16

# The outline and pins of release 1.0 (run R1, 333.18 x 166.59 um) are the
# block's interface to the core, so the core keeps its 601 rows. Sized from
# the netlist alone, the RTL of commit 69fc47e, 22 um2 smaller after
# synthesis, fell to 600 rows (run R5: 332.64 x 166.32 um, 55,325 um2,
# every pin moved); the floorplan check still holds the starting
# utilization within utilization_tolerance of the plan's
set outline_rows 601

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Facing pairs: the left macro is mirrored so that its pin edge faces the
# channel, the right one is not
set macro_orientations {R0 MY}
set data_channel   16.2
set tag_channel    16.2
set queue_channel  10.8
set band_gap       8.64
set macro_halo     2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Interface prefix, edge
set pin_edges {
  dg_      north
  hint_    north
  clk      north
  lk_      west
  ln_      south
  psel     east
  penable  east
  pwrite   east
  paddr    east
  pwdata   east
  prdata   east
  pready   east
  pslverr  east
  pclk     east
  presetn  east
  rst_n    east
  scan_    east
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_distance 25
set supply_pin_layer M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        32
set scan_pclk_chain    31
set scan_max_length    320
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density 0.60
# Every stage runs at this thread count, at which its result repeats byte
# for byte; the release run has the machine's 15 cores alone
set threads       12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
