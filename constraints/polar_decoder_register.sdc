# ============================================================================
# polar_decoder_register.sdc
# Register port interface on reg_clk
# ============================================================================

set reg_outside [at_mean_arrival reg_clk]

# Request input
set_input_delay  {*}$reg_outside -max 4000 [get_ports reg_req]
set_input_delay  {*}$reg_outside -min 0    [get_ports reg_req]

# Write, address and write data
# The master drives them with reg_req and holds them until reg_ack.
# u_register_port takes them into clk registers only once reg_req has been
# registered on reg_clk and has passed u_request_sync, which is at least one
# reg_clk period and two clk periods after their launch. The setup check
# into clk is given five clk periods beyond the nearest edge pair of the two
# clocks, 5.6 ns in all, which stays within that. The hold check asks only
# that the data leave the pin no earlier than their launch, because they
# stay until reg_ack, after the capture. check-register-hold measures the
# interval at every capture of its bench.
set held_inputs [get_ports {reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -max 4000 $held_inputs
set_input_delay  {*}$reg_outside -min 0    $held_inputs
set_multicycle_path -setup -end 6 -from $held_inputs -to [get_clocks clk]
set_min_delay 0 -ignore_clock_latency -from $held_inputs -to [get_clocks clk]

# Acknowledge and read data
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs
