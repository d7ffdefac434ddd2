# ============================================================================
# ucf_func.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Scan is off in functional operation: scan_en and scan_mode are held at 0,
# which closes the test enable of every clock gate and frees the resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ucf_environment.sdc

set_load 4  [get_ports {dg_ready hint_* lk_ready ln_*}]
set_load 10 [get_ports {prdata* pready pslverr scan_out*}]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

source constraints/ucf_clk_ports.sdc

# ----------------------------------------------------------------------------
# pclk interface
# ----------------------------------------------------------------------------

source constraints/ucf_apb_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source constraints/ucf_scan_ports.sdc

# The chains move data only while scan_en is 1, and functional mode holds it
# at 0, so nothing entering at scan_in or leaving at scan_out is functional
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source constraints/ucf_crossings.sdc
