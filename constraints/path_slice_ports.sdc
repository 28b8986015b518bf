# ============================================================================
# path_slice_ports.sdc
# Path slice port delays on clk
# ============================================================================

set clk_outside [at_mean_arrival clk]

# Registered inputs
set_input_delay  {*}$clk_outside -max $input_max  [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min $hold_min   [all_inputs -no_clocks]

# Registered outputs
set registered_outputs [get_ports {cand_* bits_* mbist_fail* scan_out*}]
set_output_delay {*}$clk_outside -max $output_max $registered_outputs
set_output_delay {*}$clk_outside -min $hold_min   $registered_outputs

# Bank lanes from the macro read data
set lanes [get_ports {xbar_src_lane*}]
set_output_delay {*}$clk_outside -max $lane_max   $lanes
set_output_delay {*}$clk_outside -min $hold_min   $lanes
