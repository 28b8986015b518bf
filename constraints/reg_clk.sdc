# ============================================================================
# reg_clk.sdc
# Register port clock
# ============================================================================

create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold   8 [get_clocks reg_clk]
