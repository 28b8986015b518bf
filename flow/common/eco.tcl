# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
load_stage $build_dir/5_2_route.odb 1

if {![info exists legalizer_options]} {
  set legalizer_options {}
}

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments
set_wire_rc -clock -layer M5

# ============================================================================
# Parasitics
# ============================================================================

# Nets that the repair touches are estimated from the global route, and
# every other net keeps its extracted parasitics, which are read after the
# estimate so that they replace it.
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
  $::env(PROJECT_ROOT)/flow/common/eco_extract.tcl >@ stdout 2>@ stderr

pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
read_spef -corner SS $build_dir/5_3_eco_start.spef
read_spef -corner FF $build_dir/5_3_eco_start.spef

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair
# ============================================================================

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Setup, then hold without giving setup back. The shift mode's scan paths
# were repaired before routing and are left as they are.
global_route -start_incremental
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells may move, so that the wires of every other
# cell stay valid.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] &&
      [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
puts "Cells new or resized: [llength $changed]"

detailed_placement {*}$legalizer_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

# ============================================================================
# Routing
# ============================================================================

# With nothing to repair the routed database passes on unchanged.
if {[llength $changed] == 0} {
  file copy -force $build_dir/5_2_route_drc.rpt $build_dir/5_3_eco_drc.rpt
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
}

global_route -end_incremental

if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}
proc route_block {} {
  global build_dir route_end_iteration
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/5_3_eco_drc.rpt \
    -or_seed 42 \
    -drc_report_iter_step 5 \
    -verbose 1
  return [drt::detailed_route_num_drvs]
}

# Only the nets on new and resized cells lose their wires.
set touched [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
set violations [route_block]

# If the router cannot settle around the old wires, every signal wire goes
# and the whole block is routed again. In the slice's first ECO, before the
# extraction moved to its own session, this partial route rose past 700,000
# violations.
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
check_antennas -report_file $build_dir/5_3_antennas.rpt

save_stage 5_3_eco
