# ============================================================================
# ucf_apb_ports.sdc : APB port budgets
# ============================================================================

set pclk_edge [at_mean_arrival pclk]

set_input_delay  {*}$pclk_edge -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$pclk_edge -min 0    [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$pclk_edge -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_edge -min 0    [get_ports {prdata* pready pslverr}]
