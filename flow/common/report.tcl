# ============================================================================
# report.tcl
# Placed timing, utilization, trial route and picture
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments
estimate_parasitics -placement

set report [open $build_dir/3_place_report.txt w]

# ============================================================================
# Timing
# ============================================================================

# The sta commands give seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report [format "level          %s" $level]
puts $report [format "sdc            %s" [file tail $::env(SDC_FILE)]]
puts $report [format "setup_wns_ps   %.1f" $setup_slack]
puts $report [format "setup_tns_ps   %.1f" $setup_tns]
puts $report [format "hold_wns_ps    %.1f" $hold_slack]

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $build_dir/3_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $build_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_drv.rpt

# ============================================================================
# Area
# ============================================================================

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set flops 0
set scan_flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
      incr flops
    }
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set lvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && ![string match TAPCELL* $name]} {
    incr lvt_cells
  }
}
puts $report [format "core_um        %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "core_area_um2  %.1f" $core_area]
puts $report [format "cell_area_um2  %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2   %.1f" $tap_area]
puts $report [format "utilization    %.2f" $utilization]
puts $report [format "cells          %d" $cells]
puts $report [format "flops          %d" $flops]
puts $report [format "scan_flops     %d" $scan_flops]
puts $report [format "buffers        %d" $buffers]
puts $report [format "lvt_share      %.1f" [expr {100.0 * $lvt_cells / max($cells, 1)}]]

# ============================================================================
# Trial global route
# ============================================================================

# Routed here only to read the congestion. The database is not saved, and
# the router writes no report when nothing overflows.
file delete -force $build_dir/3_place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/3_place_congestion.rpt
set overflow 0
if {[file exists $build_dir/3_place_congestion.rpt]} {
  set handle [open $build_dir/3_place_congestion.rpt]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
puts $report [format "grt_overflow_gcells %d" $overflow]
estimate_parasitics -global_routing
puts $report [format "grt_setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $report

# ============================================================================
# Picture
# ============================================================================

set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$extra_lefs
file mkdir $project_root/runs
exec klayout -zz -rd def_file=$build_dir/3_place.def -rd png_file=$project_root/runs/${level}_place.png \
  -rd lef_files=[join $lefs " "] -r $project_root/flow/common/snapshot.py
