# ============================================================================
# polar_decoder_register.sdc
# Register port interface on reg_clk
# ============================================================================

set reg_outside [at_mean_arrival reg_clk]

# Request input
set_input_delay  {*}$reg_outside -max 4000 [get_ports reg_req]
set_input_delay  {*}$reg_outside -min 0    [get_ports reg_req]

# Write, address and write data go straight from the pins into clk registers,
# enabled by the synchronized request, and the master holds them from before
# reg_req until reg_ack. They are bounded like a crossing with no hold.
set held_inputs [get_ports {reg_write reg_addr* reg_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Acknowledge and read data
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs
