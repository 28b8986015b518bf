# ============================================================================
# clk.sdc
# Decoder clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
