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
