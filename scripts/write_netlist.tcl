# ============================================================================
# write_netlist.tcl
# Verilog netlist from a placed or routed database
# ============================================================================

set odb     $::env(NETLIST_ODB)
set netlist $::env(NETLIST_OUT)

if {![file exists $odb]} {
  puts "FAIL netlist: $odb is missing"
  exit 1
}

read_db $odb
file mkdir [file dirname $netlist]
write_verilog $netlist.tmp
file rename -force $netlist.tmp $netlist

set block [ord::get_db_block]
puts "Netlist of [$block getName] from $odb: [llength [$block getInsts]] instances in $netlist"
