# ============================================================================
# global_route.tcl
# Global route, repair on routed estimates and antennas
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
load_stage $build_dir/4_cts.odb 1

# A level may widen the legalizer's search window.
if {![info exists legalizer_options]} {
  set legalizer_options {}
}

set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# The same derating as the placer's trial route, which overflowed nowhere.
# A partition's M6 holds its supply straps, which take 0.544 um pairs in
# the slice, and only 0.10 of the rest is held back, as the top does on
# every layer. At 0.25 a trial route on the slice's tree overflowed
# 3,542 times and its route passed 270 extra iterations; at 0.10, 2,773.
set_layer_adjustments $route_adjustment
if {$max_routing_layer eq "M6"} {
  set_global_routing_layer_adjustment M6 0.10
}

# ============================================================================
# Route
# ============================================================================

# With the partitions' M6 supply pins at 0.544 um, M6 keeps 17% fewer
# tracks, and the list manager's route of run 47 ended its 100 iterations
# with 39 overflows, at most 3 in a gcell. The detailed router clears so
# few, so the route goes on and reports what is left.
pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build_dir/5_1_congestion.rpt \
  -allow_congestion \
  -verbose
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# The ECO can size slew drivers only after its timing repair, since the
# repair stops on resized cells once the extracted parasitics are read
# (EST-0104). The list manager's run-35 ECO sized 56 drivers there, at a
# cost in setup, so slew is repaired here with a 30% margin.
repair_design -slew_margin 30 -cap_margin 10
repair_modes

global_route -start_incremental
detailed_placement {*}$legalizer_options
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt

# Legalizing the repair's cells moves their neighbours and lengthens wires,
# which cost the slice 200 ps in its first run, so a second round follows.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_again
global_route -start_incremental
detailed_placement {*}$legalizer_options
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_again.rpt

# A level with partitions buffers their inputs whose slope another
# partition sets (repair.tcl). The limit leaves a margin below the views'
# 200 ps, since the slopes are read on the global route's estimate.
if {[info exists block_input_slew]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  buffer_block_inputs $block_input_slew $block_input_buffer
  detailed_placement {*}$legalizer_options
  global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_inputs.rpt
}

# A level that sets port_clock_window brings its port registers' clock
# arrivals back within it on the global route's estimate (port_clocks.tcl).
if {[info exists port_clock_window]} {
  source $::env(PROJECT_ROOT)/flow/common/port_clocks.tcl
  estimate_parasitics -global_routing
  balance_port_clocks $port_clock_window global_routing
  report_port_clocks
}

repair_antennas -iterations 5 -ratio_margin 30
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $build_dir/5_1_route.guide
save_stage 5_1_global_route
