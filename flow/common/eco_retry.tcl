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

# Nets of the pins that had no access point
set block [ord::get_db_block]
foreach name $::env(ECO_UNROUTED_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "No net $name in the snapshot"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A pin still without access is handed back to the ECO, which adds its net
# and starts another session.
utl::teeStringBegin
set failed [catch {route_block} result]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin \S+ does not have access point} $route_log line]} {
    set channel [open $build_dir/${eco_to}_no_access.txt w]
    puts $channel $line
    close $channel
  }
  error $result
}
finish_route $result
