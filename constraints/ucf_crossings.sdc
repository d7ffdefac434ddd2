# ============================================================================
# ucf_crossings.sdc : clock domain crossings and reset inputs
# ============================================================================

# ----------------------------------------------------------------------------
# pclk and clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends on a two-flop synchronizer
# or is held data qualified by one, so its delay is bounded rather than timed
# against either clock, and hold does not apply
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous at the pins and enter only their
# three-flop synchronizers, so their delay is bounded and hold does not apply
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
