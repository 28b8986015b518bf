# ============================================================================
# eco_route.tcl
# Detailed route of the nets that an ECO changed
# ============================================================================

if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}

proc route_block {} {
  global build_dir route_end_iteration eco_to
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/${eco_to}_drc.rpt \
    -or_seed 42 \
    -drc_report_iter_step 5 \
    -verbose 1
  return [drt::detailed_route_num_drvs]
}

# If the router cannot settle around the old wires, every signal wire goes
# and the whole block is routed again. In the slice's first ECO, before the
# extraction moved to its own session, this partial route rose past 700,000
# violations.
proc finish_route {violations} {
  global build_dir eco_to
  set block [ord::get_db_block]
  if {$violations > 100} {
    puts "Partial route left $violations violations, routing every net again"
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "Nets routed again: $rerouted"
    route_block
  }
  check_antennas -report_file $build_dir/${eco_to}_antennas.rpt

  save_stage $eco_to
}
