# ============================================================================
# ucf_scan_ports.sdc : scan port budgets by chain clock
# ============================================================================

set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Chains 0 to 30 shift on clk, chain 31 on pclk
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_edge  -max 4000 [get_ports [concat scan_en scan_mode $clk_scan_in]]
set_input_delay  {*}$clk_edge  -min 0    [get_ports [concat scan_en scan_mode $clk_scan_in]]
set_output_delay {*}$clk_edge  -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge  -min 0    [get_ports $clk_scan_out]

set_input_delay  {*}$pclk_edge -max 4000 [get_ports {scan_in[31]}]
set_input_delay  {*}$pclk_edge -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$pclk_edge -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$pclk_edge -min 0    [get_ports {scan_out[31]}]
