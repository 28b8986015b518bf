# ============================================================================
# list_manager_mbist.sdc
# List manager, memory test mode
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

# Memory test runs in functional use. The collar select is a register
# of the MBIST sequencer, so only the test bypass and scan shift are held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source $constraints/ports_electrical.sdc
source $constraints/ocv.sdc
source $constraints/list_manager_sram.sdc

# Interface delays
source /opt/signoff/sdc.tcl
source $constraints/partition_budgets.sdc
source $constraints/list_manager_ports.sdc
