# ============================================================================
# ucf_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Shift holds scan_en and scan_mode at 1: every flop takes SI, every clock
# gate is forced on and the reset synchronizer outputs are held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ucf_environment.sdc

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set clk_edge [at_mean_arrival clk]

set_input_delay  {*}$clk_edge -max 4000 [get_ports {dg_valid dg_uop* dg_slot_valid* dg_addr* lk_valid lk_addr*}]
set_input_delay  {*}$clk_edge -min 0    [get_ports {dg_valid dg_uop* dg_slot_valid* dg_addr* lk_valid lk_addr*}]
set_output_delay {*}$clk_edge -max 4000 [get_ports {dg_ready hint_* lk_ready ln_*}]
set_output_delay {*}$clk_edge -min 0    [get_ports {dg_ready hint_* lk_ready ln_*}]

# ----------------------------------------------------------------------------
# pclk interface
# ----------------------------------------------------------------------------

source constraints/ucf_apb_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source constraints/ucf_scan_ports.sdc

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source constraints/ucf_crossings.sdc
