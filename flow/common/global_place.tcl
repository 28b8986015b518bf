# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_5_scan_swap.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments

global_placement -timing_driven -density $placement_density \
  -pad_left 0 -pad_right $cell_padding_right

# Partial blockages steer the global placer alone. The legalizer counts
# every cell inside one as off its row, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
