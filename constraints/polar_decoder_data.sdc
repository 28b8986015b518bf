# ============================================================================
# polar_decoder_data.sdc
# LLR, descriptor and output interfaces on clk
# ============================================================================

set clk_outside [at_mean_arrival clk]

# Data inputs
set data_inputs [get_ports {llr_valid llr_data* llr_last desc_valid desc_data* desc_last dec_ready}]
set_input_delay  {*}$clk_outside -max $port_input_max  $data_inputs
set_input_delay  {*}$clk_outside -min 0                $data_inputs

# Data outputs
set data_outputs [get_ports {llr_ready desc_ready dec_valid dec_data* dec_last dec_crc_ok dec_error}]
set_output_delay {*}$clk_outside -max $port_output_max $data_outputs
set_output_delay {*}$clk_outside -min 0                $data_outputs
