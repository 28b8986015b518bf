# ============================================================================
# path_slice_capture.sdc
# Path slice, scan capture mode
# ============================================================================

# Shared files lie beside this one. A flow that copies it sets PROJECT_ROOT.
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints [file join $::env(PROJECT_ROOT) constraints]
}

# Clock period
set clk_period 1111

# Clock definitions
source $constraints/clk.sdc

# Capture clocks the scan flops at speed from their functional inputs
# in test mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source $constraints/ports_electrical.sdc
source $constraints/ocv.sdc
source $constraints/path_slice_sram.sdc

# Interface delays
source /opt/signoff/sdc.tcl
source $constraints/partition_budgets.sdc
source $constraints/path_slice_ports.sdc
