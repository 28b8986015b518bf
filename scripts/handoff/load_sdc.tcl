# ============================================================================
# load_sdc.tcl
# One stand-alone SDC read against a level's netlist
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

read_lefs
read_libs
read_verilog $::env(LOAD_NETLIST)
link_design $level

# The reference pins of the port budgets are looked up as after the tree.
# Every message between the two markers is counted by the caller.
set clock_tree_built 1
puts "SDC read begins: $::env(LOAD_SDC)"
read_sdc $::env(LOAD_SDC)
puts "SDC read ends"

if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "Reference pin of $clock: $pin"
  }
}
puts "Clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
