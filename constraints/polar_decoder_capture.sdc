# ============================================================================
# polar_decoder_capture.sdc
# Decoder top, scan capture mode
# ============================================================================

# Shared files lie beside this one. A flow that copies it sets PROJECT_ROOT.
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints [file join $::env(PROJECT_ROOT) constraints]
}

# Clock and port budgets
set clk_period       1111
set port_input_max   500
set port_output_max  450

# Clock definitions
source $constraints/clk.sdc
source $constraints/reg_clk.sdc

# Capture clocks the scan flops at speed from their functional inputs,
# with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source $constraints/ports_electrical.sdc
source $constraints/ocv.sdc

# Interface delays
source /opt/signoff/sdc.tcl
source $constraints/polar_decoder_data.sdc
source $constraints/polar_decoder_register.sdc
source $constraints/polar_decoder_scan.sdc
source $constraints/polar_decoder_resets.sdc
source $constraints/polar_decoder_crossings.sdc

# Scan data ports
# scan_en is held at 0, so the first flop of every chain takes its
# functional input and nothing launched at scan_in is captured, and
# scan_out is read by the tester only while the chains shift at 10 ns. The
# setup checks on these ports are cut and their hold checks kept. The scan
# port check traces every scan_in port to scan data pins alone and every
# scan_out port back to a scan flop output.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
