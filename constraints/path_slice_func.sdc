# ============================================================================
# path_slice_func.sdc
# Path slice, functional mode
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

# Functional use holds the test bypass and scan shift off. SDC_TEST_FREE=1
# leaves both free in the flow, so that repair also sees the shift paths.
if {!([info exists ::env(SDC_TEST_FREE)] && $::env(SDC_TEST_FREE))} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source $constraints/ports_electrical.sdc
source $constraints/ocv.sdc
source $constraints/path_slice_sram.sdc

# Interface delays
source /opt/signoff/sdc.tcl
source $constraints/partition_budgets.sdc
source $constraints/path_slice_ports.sdc
