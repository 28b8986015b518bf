# ============================================================================
# eco_retry.tcl
# ECO route again from the snapshot before routing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
read_db $build_dir/${eco_to}_unrouted.odb

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {![grt::have_routes]} {
  error "The snapshot holds no global route"
}

# Nets of the pins that had no access point, one name a line
set block [ord::get_db_block]
set channel [open $build_dir/${eco_to}_unrouted_nets.txt]
set net_names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "No net $name in the snapshot"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A pin still without access is handed back for another session.
utl::teeStringBegin
set failed [catch {route_block} result]
set route_log [utl::teeStringEnd]
if {$failed} {
  request_retry $route_log $result
}
finish_route $result
