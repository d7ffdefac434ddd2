# ============================================================================
# ucf_clk_ports.sdc : decode, hint, lookup and line port budgets
# ============================================================================

set clk_edge [at_mean_arrival clk]

# Decode group, north
set_input_delay  {*}$clk_edge -max 420 [get_ports {dg_valid dg_uop* dg_slot_valid* dg_addr*}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {dg_valid dg_uop* dg_slot_valid* dg_addr*}]
set_output_delay {*}$clk_edge -max 450 [get_ports dg_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports dg_ready]

# Fusion hint, north
set_output_delay {*}$clk_edge -max 450 [get_ports hint_*]
set_output_delay {*}$clk_edge -min 0   [get_ports hint_*]

# Lookup address, west
set_input_delay  {*}$clk_edge -max 555 [get_ports {lk_valid lk_addr*}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {lk_valid lk_addr*}]
set_output_delay {*}$clk_edge -max 500 [get_ports lk_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports lk_ready]

# Line to rename, south
set_output_delay {*}$clk_edge -max 500 [get_ports ln_*]
set_output_delay {*}$clk_edge -min 0   [get_ports ln_*]
