# ============================================================================
# detail_route.tcl
# Detailed route and antenna check
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/5_1_global_route.odb 1

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {![grt::have_routes]} {
  error "The database holds no global route"
}

# A level may stop the router after fewer than its 64 iterations.
if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}

# A fixed seed, so that a run at the same thread count repeats exactly.
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $build_dir/5_2_route_drc.rpt \
  -or_seed 42 \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $build_dir/5_2_antennas.rpt

save_stage 5_2_route
