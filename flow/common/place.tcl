# ============================================================================
# place.tcl
# Repair and detailed placement with the chains in
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/3_2_scan_stitch.odb

# A level may widen the legalizer's search window.
if {![info exists legalizer_options]} {
  set legalizer_options {}
}

set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# test_mode and scan_en are held by case analysis in every mode, so that
# repair_design leaves their nets alone: in the slice's first sign-off run
# scan_en drove 2,718 SE pins from its port. Their buffer trees are built
# here with the case lifted, and the SDC is then read again.
set test_ports [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $test_ports

# Broadcast branch nets
# The top's branch nets are kept from the timing-driven global placement,
# whose buffer removal took their repeaters out in run 42. From here on the
# repair may buffer them: one repeater drives both slices of a row over
# about 140 um each way, and in run 44 they held 549 slice pins over the
# 200 ps input slew limit.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match broadcast_* [$net getName]]} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "Broadcast branch nets freed for repair: $freed"

# Port buffers
# Sign-off wants a buffer at every port that switches. buffer_ports skips
# inputs under case analysis, so it runs with the case lifted. A level may
# leave them out (port_buffers 0).
if {![info exists port_buffers]} {
  set port_buffers 1
}
if {$port_buffers} {
  buffer_ports -inputs -outputs
}
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FILE)
foreach port $test_ports {
  set net [[sta::sta_to_db_port $port] getNet]
  puts [format "%-10s drives %d pins" [get_name $port] [llength [$net getITerms]]]
}
estimate_parasitics -placement
report_worst_slack -max

# Setup repair on ideal clocks, kept short: the tree and its repair follow.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose

# ============================================================================
# Legalization
# ============================================================================

detailed_placement {*}$legalizer_options
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_place
write_def $build_dir/3_place.def
