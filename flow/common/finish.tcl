# ============================================================================
# finish.tcl
# Fill, extraction, final reports and hand-off views
# ============================================================================

# The flow names the routed database (ROUTE_STAGE): the ECO's, or the
# detailed route's where no ECO runs.
source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_2_route"}]
load_stage $build_dir/$route_stage.odb 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================

# Fillers of both threshold flavours, since each row mixes LVT and RVT cells.
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $filler_masters
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

# Repair that buffers a port leaves the port on a new net and the old name
# on the inner net, and the written netlist would join the two. Each port's
# net takes the port's name first.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set inner [$block findNet [$bterm getName]]
  if {$inner ne "NULL"} {
    $inner rename "[$bterm getName]_inner"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "Port nets renamed: $renamed"

# The broadcast repeaters' branch nets carry their repeaters' names, and a
# Verilog netlist cannot hold a net and an instance of one name (Yosys
# stopped on run 43's netlist, and flat timing found the 342 nets without
# parasitics). Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# ============================================================================
# Parasitics
# ============================================================================

# Hand-off views are written before the extraction, which drops the
# router's patches (minimum-area and via-enclosure fixes) from the wires.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_masters {TAPCELL_ASAP7_75t_L}] $build_dir/final.v

# The kit has one rule set, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner SS $build_dir/final.spef
read_spef -corner FF $build_dir/final.spef
reread_sdc_on_parasitics [list $build_dir/final.spef]
write_sdc -no_timestamp $build_dir/final.sdc

# ============================================================================
# Reports
# ============================================================================

set report [open $build_dir/final_report.txt w]
puts $report [format "level               %s" $level]
puts $report [format "setup_wns_ps        %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "setup_tns_ps        %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps         %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "hold_tns_ps         %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

set route_drc 0
set drc_report ${route_stage}_drc.rpt
if {[file exists $build_dir/$drc_report]} {
  set handle [open $build_dir/$drc_report]
  set route_drc [regexp -all {violation type} [read $handle]]
  close $handle
}
puts $report [format "route_drc           %d" $route_drc]

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used_area  0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] ne "BLOCK" && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts $report [format "cells               %d" $cells]
puts $report [format "utilization         %.2f" [expr {100.0 * $used_area / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/final_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 3 >> $build_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_drv.rpt
report_clock_skew > $build_dir/final_clock.rpt
report_clock_latency >> $build_dir/final_clock.rpt
if {[info exists port_clock_window]} {
  source $::env(PROJECT_ROOT)/flow/common/port_clocks.tcl
  report_port_clocks $build_dir/final_port_clocks.rpt
}

# ============================================================================
# Views
# ============================================================================

