# ============================================================================
# polar_decoder_crossings.sdc
# Bounds on the clk and reg_clk crossings
# ============================================================================

# clk and reg_clk are asynchronous. Every path between them ends on a
# synchronizer or on data held stable by the handshake, so it is bounded to one
# clk period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
