# ============================================================================
# floorplan.tcl
# Top outline from the partition abstracts, blocks and taps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_netlist $build_dir/synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc size_of {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ============================================================================
# Outline
# ============================================================================

lassign [size_of u_slice0] slice_width slice_height
lassign [size_of u_list_manager] manager_width manager_height

set site_width  0.054
set row_height  0.270
set spine_height [expr {ceil($manager_height / $row_height) * $row_height}]
set die_width   [expr {2 * $die_margin + 2 * $slice_width + $block_channel}]
set die_height  [expr {2 * $die_margin + 2 * $slice_height + 2 * $block_channel + $spine_height}]
set core_margin 1.08
set die_width   [expr {2 * $core_margin + ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set die_height  [expr {2 * $core_margin + ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
puts [format "Slice %.3f x %.3f, list manager %.3f x %.3f, die %.3f x %.3f um" \
  $slice_width $slice_height $manager_width $manager_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Blocks
# ============================================================================

proc snap {value step} {
  global core_margin
  return [expr {$core_margin + round(($value - $core_margin) / $step) * $step}]
}

set x_west  $die_margin
set x_east  [expr {$die_margin + $slice_width + $block_channel}]
set y_lower $die_margin
set y_spine [expr {$die_margin + $slice_height + $block_channel}]
set y_upper [expr {$y_spine + $spine_height + $block_channel}]
set corners [dict create \
  upper_west [list $x_west $y_upper] upper_east [list $x_east $y_upper] \
  lower_west [list $x_west $y_lower] lower_east [list $x_east $y_lower] \
  spine_west [list $x_west $y_spine]]

foreach {name place orientation} $block_placement {
  lassign [dict get $corners $place] x y
  set x [snap $x $site_width]
  set y [snap $y $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "%-16s %-11s %-4s x %8.3f y %8.3f" $name $place $orientation $x $y]
}

# ============================================================================
# Taps and keep-outs
# ============================================================================

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $block_keepout \
  -halo_width_y $block_keepout

set tie_low  [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_low 0]
repair_tie_fanout -separation 0 [lindex $tie_high 0]

save_stage 2_2_macros
