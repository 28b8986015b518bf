# ============================================================================
# polar_decoder_scan.sdc
# Scan chain ports on clk and reg_clk
# ============================================================================

set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Chains 0 to 58 on clk
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 59} {incr chain} {
  lappend clk_scan_inputs  "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_outside -max $port_input_max  [get_ports $clk_scan_inputs]
set_input_delay  {*}$clk_outside -min 0                [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max $port_output_max [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0                [get_ports $clk_scan_outputs]

# Chain 59 on reg_clk
set_input_delay  {*}$reg_outside -max $port_input_max  [get_ports {scan_in[59]}]
set_input_delay  {*}$reg_outside -min 0                [get_ports {scan_in[59]}]
set_output_delay {*}$reg_outside -max $port_output_max [get_ports {scan_out[59]}]
set_output_delay {*}$reg_outside -min 0                [get_ports {scan_out[59]}]
