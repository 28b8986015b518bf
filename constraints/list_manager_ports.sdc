# ============================================================================
# list_manager_ports.sdc
# List manager port delays on clk
# ============================================================================

set clk_outside [at_mean_arrival clk]

# Registered inputs
set_input_delay  {*}$clk_outside -max $input_max  [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min $hold_min   [all_inputs -no_clocks]

# Registered outputs
set_output_delay {*}$clk_outside -max $output_max [all_outputs]
set_output_delay {*}$clk_outside -min $hold_min   [all_outputs]
