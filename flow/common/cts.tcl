# ============================================================================
# cts.tcl
# Clock tree, SRAM clock taps and timing repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
load_stage $build_dir/3_place.odb

# A level may widen the legalizer's search window.
if {![info exists legalizer_options]} {
  set legalizer_options {}
}

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, and hold repair would pay for it. Their clock
# pins leave the net here and are driven from the register tree once it is
# built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_pins]"

# ============================================================================
# Tree
# ============================================================================

# A level may bound the diameter (cts_cluster_diameter, in um) and the size
# (cts_cluster_size) of the leaf clusters, so that no leaf drives a long
# wire or many sinks.
set cluster_options {}
if {[info exists cts_cluster_diameter]} {
  lappend cluster_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {[info exists cts_cluster_size]} {
  lappend cluster_options -sink_clustering_size $cts_cluster_size
}

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  {*}$cluster_options \
  -repair_clock_nets

# A level may bound the length of every clock wire (cts_max_wire_length,
# in um).
if {[info exists cts_max_wire_length]} {
  repair_clock_nets -max_wire_length $cts_max_wire_length
}

# Each SRAM takes a buffer of its own, driven from the net that feeds the
# leaf buffer nearest to it, so that it is clocked with the flops. Its two
# clock pins load 50 fF, as much as a hundred flops: hung on a leaf with
# the flops, they slowed that leaf's edges to 100 ps at SS.
proc iterm_xy {iterm} {
  set average [$iterm getAvgXY]
  if {[llength $average] == 3 && [lindex $average 0]} {
    return [lrange $average 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_drivers $inst
  }
}

set sram_pins_by_macro [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  dict lappend sram_pins_by_macro [[$iterm getInst] getName] $iterm
}

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {macro_name iterms} $sram_pins_by_macro {
  lassign [iterm_xy [lindex $iterms 0]] x y
  set best ""
  set best_distance 1e18
  foreach driver $leaf_drivers {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [[$driver findITerm Y] getNet] eq "NULL"} {
      continue
    }
    lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $input
    }
  }
  if {$best eq ""} {
    error "No leaf of the clock tree for $macro_name"
  }

  set tap_name  clkbuf_sram_[regsub -all {[^A-Za-z0-9_]} $macro_name _]
  set tap       [odb::dbInst_create $block $tap_master $tap_name]
  set tap_net   [odb::dbNet_create $block ${tap_name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $best
  [$tap findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  puts [format "%-50s tap on %-30s %.1f um from the leaf driver" \
    $macro_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

estimate_parasitics -placement
detailed_placement {*}$legalizer_options

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets now count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Port register clocks
# ============================================================================

# A level that sets port_clock_window (in ps) brings the clock arrival of
# its port registers within that window of the mean arrival of all its
# registers (port_clocks.tcl).
if {[info exists port_clock_window]} {
  source $::env(PROJECT_ROOT)/flow/common/port_clocks.tcl
  balance_port_clocks $port_clock_window placement
  detailed_placement {*}$legalizer_options
  estimate_parasitics -placement
  report_port_clocks
}

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_modes

detailed_placement {*}$legalizer_options
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
