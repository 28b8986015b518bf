# ============================================================================
# load_sdc.tcl
# One stand-alone SDC read against a level's netlist
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

read_lefs
read_libs
read_verilog $::env(LOAD_NETLIST)
link_design $level

puts "SDC read begins: $::env(LOAD_SDC)"
read_sdc $::env(LOAD_SDC)
puts "SDC read ends"

# Reference registers, each of which must be one clock pin of this netlist
source $::env(PROJECT_ROOT)/scripts/handoff/sdc_references.tcl
dict for {clock name} [sdc_references $::env(LOAD_SDC)] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
    error "reference pin $name of $clock is not one register clock pin"
  }
  puts "Reference pin of $clock: $name"
}
puts "Clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
