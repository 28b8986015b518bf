# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed level
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set failures 0
set results {}

# ============================================================================
# Project targets
# ============================================================================

set limit_utilization_points 2.0
set limit_keepout_um         12.0
set limit_channel_um         12.0
set limit_chain_flops        450
set partition_top_layer      M6
set top_supply_layer         M9

proc item {name ok detail} {
  global failures results
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [list $name $verdict]
  puts [format "%-4s %-28s %s" $verdict $name $detail]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# ============================================================================
# Utilization
# ============================================================================

proc utilization_percent {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

# The target holds for the placed design with its scan flops, before the
# clock tree and repair. A later database's figure is printed beside it.
proc check_utilization {placed_block target {checked_block {}}} {
  global limit_utilization_points
  set percent [utilization_percent $placed_block]
  set ok [expr {abs($percent - 100.0 * $target) <= $limit_utilization_points}]
  item utilization $ok [format "%.2f%% placed against a target of %.1f%% (+/- %.0f points)" \
    $percent [expr {100.0 * $target}] $limit_utilization_points]
  if {$checked_block ne {}} {
    puts [format "NOTE utilization of the checked database %.2f%%" [utilization_percent $checked_block]]
  }
}

# ============================================================================
# Macros
# ============================================================================

# The edge that holds a macro's signal pins, from the placed pin shapes.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {($sum_x / $count - [$box xMin]) / [$box getDX]}]
  set y [expr {($sum_y / $count - [$box yMin]) / [$box getDY]}]
  set distances [list west $x east [expr {1 - $x}] south $y north [expr {1 - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0}]
}

proc check_macros {block orientations row keepout} {
  global limit_keepout_um limit_channel_um
  set macros [macros_of $block]
  set core [$block getCoreArea]

  item keepout_setting [expr {$keepout >= 0 && $keepout <= $limit_keepout_um}] \
    "keep-out $keepout um, at most $limit_keepout_um um"

  foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set wanted $orientations
    foreach {pattern row_orient gap} $row {
      if {[string match $pattern $name]} {
        set wanted $row_orient
      }
    }
    item "orientation $name" [expr {$orient in $wanted}] "$orient, allowed $wanted"

    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    item "inside_core $name" $inside "[microns [$box xMin]] [microns [$box yMin]]"

    # Pin edge and the space it faces
    set edge [pin_edge $inst]
    if {$edge ni {east west}} {
      item "pin_edge $name" 0 "pins face $edge, not a channel along the row"
      continue
    }
    set nearest ""
    set gap ""
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {![overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
        continue
      }
      if {$edge eq "east" && [$other_box xMin] >= [$box xMax]} {
        set distance [microns [expr {[$other_box xMin] - [$box xMax]}]]
      } elseif {$edge eq "west" && [$other_box xMax] <= [$box xMin]} {
        set distance [microns [expr {[$box xMin] - [$other_box xMax]}]]
      } else {
        continue
      }
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      set room [expr {$edge eq "east" ? [microns [expr {[$core xMax] - [$box xMax]}]]
                                      : [microns [expr {[$box xMin] - [$core xMin]}]]}]
      item "pin_edge $name" [expr {$room >= 2 * $keepout}] \
        [format "pins face the logic to the %s, %.2f um to the core edge" $edge $room]
      continue
    }
    set ok [expr {$gap >= 2 * $keepout && $gap <= $limit_channel_um + 1e-6}]
    item "channel $name" $ok [format "pins face %s across %.3f um to %s (at most %.0f um)" \
      $edge $gap [$nearest getName] $limit_channel_um]

    # The channel must open toward the logic: no macro above or below it
    # across its whole length.
    set nearest_box [$nearest getBBox]
    set x_low  [expr {min([$box xMax], [$nearest_box xMax])}]
    set x_high [expr {max([$box xMin], [$nearest_box xMin])}]
    if {$edge eq "east"} {
      set x_low [$box xMax]
      set x_high [$nearest_box xMin]
    } else {
      set x_low [$nearest_box xMax]
      set x_high [$box xMin]
    }
    set closed 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {[overlap $x_low $x_high [$other_box xMin] [$other_box xMax]]} {
        incr closed
      }
    }
    item "channel_open $name" [expr {$closed == 0}] "$closed macros across the channel mouth"
  }

  # Gaps between neighbours along the row
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set west [[lindex $sorted [expr {$k - 1}]] getBBox]
    set east [[lindex $sorted $k] getBBox]
    if {![overlap [$west yMin] [$west yMax] [$east yMin] [$east yMax]]} {
      continue
    }
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    item "gap [[lindex $sorted $k] getName]" [expr {$gap >= -1e-6 && $gap <= $limit_channel_um + 1e-6}] \
      [format "%.3f um to the west neighbour" $gap]
  }

  # No standard cell inside a keep-out
  set intruders 0
  set margin [expr {round(($keepout - 0.01) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin
          && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        incr intruders
      }
    }
  }
  item keepout_cells [expr {$intruders == 0}] "$intruders cells inside a $keepout um keep-out"
}

# ============================================================================
# Partitions at the top
# ============================================================================

# Every slice's port edge must face the spine, which runs between the
# upper and the lower slices, and neighbours stand at most a channel apart.
proc check_blocks {block placement keepout} {
  global limit_channel_um limit_keepout_um
  set core [$block getCoreArea]
  item keepout_setting [expr {$keepout >= 0 && $keepout <= $limit_keepout_um}] \
    "keep-out $keepout um, at most $limit_keepout_um um"
  set insts {}
  foreach {name place orientation} $placement {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      item "block $name" 0 "not in the design"
      continue
    }
    lappend insts $inst
    item "orientation $name" [expr {[$inst getOrient] eq $orientation}] \
      "[$inst getOrient], planned $orientation at $place"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    item "inside_core $name" $inside "[microns [$box xMin]] [microns [$box yMin]]"
    if {[string match upper_* $place] || [string match lower_* $place]} {
      set wanted [expr {[string match upper_* $place] ? "south" : "north"}]
      set edge [pin_edge $inst]
      item "port_edge $name" [expr {$edge eq $wanted}] "ports face $edge, the spine is $wanted"
    }
  }

  # Gaps to the nearest neighbour: in x within a row, in y only to or from
  # the spine. The spine's east half between the east slices holds the top's
  # own logic and is no channel.
  set places {}
  foreach {name place orientation} $placement {
    dict set places $name $place
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set place [dict get $places [$inst getName]]
    set nearest_x ""
    set nearest_y ""
    foreach other $insts {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] && [$other_box xMin] >= [$box xMax]} {
        set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        if {$nearest_x eq "" || $gap < $nearest_x} {
          set nearest_x $gap
        }
      }
      set spine [expr {[string match spine_* $place] || [string match spine_* [dict get $places [$other getName]]]}]
      if {$spine && [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] && [$other_box yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
        if {$nearest_y eq "" || $gap < $nearest_y} {
          set nearest_y $gap
        }
      }
      if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]
          && [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
        item "overlap [$inst getName]" 0 "overlaps [$other getName]"
      }
    }
    foreach {axis gap} [list east $nearest_x north $nearest_y] {
      if {$gap ne ""} {
        item "channel_$axis [$inst getName]" [expr {$gap <= $limit_channel_um + 1e-6}] \
          [format "%.3f um to the next block %s (at most %.0f um)" $gap $axis $limit_channel_um]
      }
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

proc check_pins {block groups} {
  set die [$block getDieArea]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      dict set sides [$bterm getName] {unplaced 0}
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] >= [$die yMax]} {
      set side north
      set along [expr {($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
      set along [expr {($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
      set along [expr {($y - [$die yMin]) / [$die dy]}]
    } elseif {[$box xMin] <= [$die xMin]} {
      set side west
      set along [expr {($y - [$die yMin]) / [$die dy]}]
    } else {
      set side inside
      set along 0
    }
    dict set sides [$bterm getName] [list $side $along]
  }

  set claimed {}
  set misplaced {}
  foreach {side start end patterns} $groups {
    foreach name [match_ports $patterns] {
      if {[dict exists $claimed $name]} {
        continue
      }
      dict set claimed $name 1
      lassign [dict get $sides $name] actual along
      if {$actual ne $side || $along < $start - 0.01 || $along > $end + 0.01} {
        lappend misplaced [format "%s on %s at %.2f, wanted %s %.2f-%.2f" $name $actual $along $side $start $end]
      }
    }
  }
  set unclaimed [lmap name [dict keys $sides] {expr {[dict exists $claimed $name] ? [continue] : $name}}]
  item pin_sides [expr {[llength $misplaced] == 0}] \
    "[dict size $claimed] ports checked, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
  item pin_groups [expr {[llength $unclaimed] == 0}] "[llength $unclaimed] ports in no group $unclaimed"
}

# ============================================================================
# Layers
# ============================================================================

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc check_layers {block top_layer is_partition} {
  global partition_top_layer top_supply_layer
  if {$is_partition} {
    item layer_setting [expr {$top_layer eq $partition_top_layer}] \
      "routing M1 to $top_layer, partitions M1 to $partition_top_layer"
  }
  set limit_name [expr {$is_partition ? $partition_top_layer : $top_layer}]
  set limit [layer_level $limit_name]
  set supply_limit [layer_level [expr {$is_partition ? $partition_top_layer : $top_supply_layer}]]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          lappend high "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_limit} {
          lappend high "[$net getName] strap on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set wire_layers [dict create]
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          dict set wire_layers [$layer getName] 1
        }
      }
      foreach layer_name [dict keys $wire_layers] {
        if {[layer_level $layer_name] > $limit} {
          lappend high "[$net getName] wire on $layer_name"
        }
      }
    }
  }
  item layers_used [expr {[llength $high] == 0}] \
    "[llength $high] shapes above $limit_name [lrange $high 0 4]"

  if {$is_partition} {
    set supply_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $supply_pins]
    item supply_pins [expr {$layers eq $top_layer}] "supply pins on [expr {$layers eq "" ? "no layer" : $layers}]"
  }
}

# ============================================================================
# Scan chains
# ============================================================================

proc read_chains {path} {
  set chains {}
  set handle [open $path]
  set current ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) flops (\d+)} $line -> index clock in out count]} {
      set current $index
      dict set chains $index [dict create clock $clock in $in out $out count $count flops {}]
    } elseif {$current ne ""} {
      dict with chains $current {
        lappend flops [string trim $line]
      }
    }
  }
  close $handle
  return $chains
}

# The net that a buffer tree starts from, since repair buffers the enable
# and long shift nets.
proc root_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc check_scan {block chains chain_count max_flops enable_port sync_patterns} {
  global limit_chain_flops
  item chain_limit_setting [expr {$max_flops <= $limit_chain_flops}] \
    "at most $max_flops flops a chain, limit $limit_chain_flops"
  item chain_count [expr {[dict size $chains] == $chain_count}] \
    "[dict size $chains] chains, planned $chain_count"

  set enable_net [[$block findBTerm $enable_port] getNet]
  set in_chain {}
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set count [llength $flops]
    set limit [expr {min($max_flops, $limit_chain_flops)}]
    item "chain $index length" [expr {$count > 0 && $count <= $limit && $count == [dict get $chain count]}] \
      "$count flops, at most $limit"

    set clocks {}
    set broken {}
    set previous [[$block findBTerm [dict get $chain in]] getNet]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "$name missing"
        continue
      }
      dict set in_chain $name 1
      foreach clock [get_property [get_pins $name/CLK] clocks] {
        dict set clocks [get_name $clock] 1
      }
      if {[root_net [[$inst findITerm SI] getNet]] ne $previous} {
        lappend broken "$name SI"
      }
      if {[root_net [[$inst findITerm SE] getNet]] ne $enable_net} {
        lappend broken "$name SE"
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [root_net [[$block findBTerm [dict get $chain out]] getNet]]
    if {$out_net ne $previous} {
      lappend broken "[dict get $chain out] not on the last flop"
    }
    item "chain $index stitched" [expr {[llength $broken] == 0}] \
      "[llength $broken] breaks [lrange $broken 0 3]"
    item "chain $index clock" [expr {[dict size $clocks] == 1 && [dict keys $clocks] eq [dict get $chain clock]}] \
      "clocks [dict keys $clocks], listed [dict get $chain clock]"

    set last [lindex $flops end]
    set sync_end 0
    foreach pattern $sync_patterns {
      if {[string match $pattern $last]} {
        set sync_end 1
      }
    }
    item "chain $index end" [expr {!$sync_end}] "ends on $last"
  }

  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
      incr loose
    }
  }
  item scan_coverage [expr {$loose == 0}] "$loose scan flops in no chain"
}

# ============================================================================
# Whole level
# ============================================================================

proc check_level {block chains_path is_partition {placed_block {}}} {
  global target_utilization macro_orientations macro_row macro_keepout pin_groups
  global max_routing_layer scan_chain_count scan_max_flops scan_enable_port sync_first_stages
  global block_placement block_keepout
  if {$is_partition} {
    if {$placed_block eq {}} {
      check_utilization $block $target_utilization
    } else {
      check_utilization $placed_block $target_utilization $block
    }
    check_macros $block $macro_orientations $macro_row $macro_keepout
  } else {
    check_blocks $block $block_placement $block_keepout
  }
  check_pins $block $pin_groups
  check_layers $block $max_routing_layer $is_partition
  check_scan $block [read_chains $chains_path] $scan_chain_count $scan_max_flops \
    $scan_enable_port $sync_first_stages
}

proc finish {report_path} {
  global failures results
  set handle [open $report_path w]
  foreach entry $results {
    puts $handle [join $entry " "]
  }
  puts $handle "failures $failures"
  close $handle
  puts "check_floorplan: [llength $results] items, $failures failed"
}

# ============================================================================
# Self-test
# ============================================================================

# A two-macro design is built here, checked once as laid out and once with
# a fault in every group. Each fault must be reported.
proc selftest {} {
  global failures results project_root
  global target_utilization macro_orientations macro_row macro_keepout pin_groups
  global max_routing_layer scan_chain_count scan_max_flops scan_enable_port sync_first_stages
  global build_dir
  set work $build_dir
  file mkdir $work
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  set netlist [open $work/selftest.v w]
  puts $netlist "module selftest (clk, clk_b, scan_en, din, dout, scan_in, scan_out);"
  puts $netlist "  input clk, clk_b, scan_en, din;"
  puts $netlist "  output dout;"
  puts $netlist "  input \[0:0\] scan_in;"
  puts $netlist "  output \[0:0\] scan_out;"
  puts $netlist "  wire q0, q1, q2, q3;"
  puts $netlist "  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in\[0\]), .QN(q0));"
  puts $netlist "  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));"
  puts $netlist "  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));"
  puts $netlist "  SDFHx1_ASAP7_75t_R u_sync_meta (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));"
  puts $netlist "  assign dout = q2;"
  puts $netlist "  assign scan_out\[0\] = q3;"
  puts $netlist "  fakeregfile_64x64 u_bank_lo ();"
  puts $netlist "  fakeregfile_64x64 u_bank_hi ();"
  puts $netlist "endmodule"
  close $netlist

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $work/selftest.v
  link_design selftest
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name clk_b -period 1111 [get_ports clk_b]
  initialize_floorplan -die_area {0 0 40 40} -core_area {1.08 1.08 38.88 38.61} -site asap7sc7p5t
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  place_macro -macro_name u_bank_lo -location {1.08 1.104} -orientation MY -exact
  place_macro -macro_name u_bank_hi -location {21.33 1.104} -orientation R0 -exact

  set block [ord::get_db_block]
  set ys {30 33 36 27 24 21 18}
  set k 0
  foreach bterm [$block getBTerms] {
    set x [expr {4.0 + 3.0 * $k}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 40] -pin_size {0.024 0.2} -force_to_die_boundary
    incr k
  }
  set y 33.0
  foreach name {f0 f1 f2 u_sync_meta} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round(5.0 * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    set y [expr {$y + 0.27}]
  }

  # Supply pins on M6, as a partition has them
  set tech [[ord::get_db] getTech]
  foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M6] 2000 20000 38000 20288
    $bpin setPlacementStatus FIRM
  }

  set chains $work/selftest_chains.txt
  set handle [open $chains w]
  puts $handle "chain 0 clock clk in scan_in\[0\] out scan_out\[0\] flops 4 inversions 4"
  foreach name {f0 f1 f2 u_sync_meta} {
    puts $handle "  $name"
  }
  close $handle

  # The two macros fill 468 um2 of the 1,419 um2 core.
  set target_utilization 0.33
  set macro_orientations {MY R0}
  set macro_row          {*lo* MY 11.88 *hi* R0 0}
  set macro_keepout      1.0
  set pin_groups         {north 0 1 {*}}
  set max_routing_layer  M6
  set scan_chain_count   1
  set scan_max_flops     450
  set scan_enable_port   scan_en
  set sync_first_stages  {}

  puts "Self-test, good layout:"
  set failures 0
  set results {}
  check_level $block $chains 1
  set good_failures [lmap entry $results {expr {[lindex $entry 1] eq "FAIL" ? [lindex $entry 0] : [continue]}}]

  # Bad case: at least one fault in every group
  puts "Self-test, faulty layout:"
  [$block findInst u_bank_hi] setPlacementStatus PLACED
  [$block findInst u_bank_hi] setOrient R180
  [$block findInst u_bank_hi] setLocation [expr {round(25.33 * 1000)}] 1104
  [$block findInst f0] setLocation 9500 5000
  set scan_out_pin [lindex [[$block findBTerm {scan_out[0]}] getBPins] 0]
  foreach box [$scan_out_pin getBoxes] {
    odb::dbBox_destroy $box
  }
  place_pin -pin_name {scan_out[0]} -layer M5 -location {30 0} -pin_size {0.024 0.2} -force_to_die_boundary
  set vdd_pin [lindex [[$block findBTerm VDD] getBPins] 0]
  foreach box [$vdd_pin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $vdd_pin [$tech findLayer M7] 2000 20000 2288 38000
  set clock_pin [[$block findInst u_sync_meta] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm clk_b] getNet]

  set bad_chains $work/selftest_chains_bad.txt
  set handle [open $bad_chains w]
  puts $handle "chain 0 clock clk in scan_in\[0\] out scan_out\[0\] flops 451 inversions 451"
  foreach name [concat [lrepeat 447 f0] {f0 f1 f2 u_sync_meta}] {
    puts $handle "  $name"
  }
  close $handle

  set target_utilization 0.60
  set max_routing_layer  M7
  set scan_max_flops     451
  set sync_first_stages  {*sync_meta*}
  set failures 0
  set results {}
  check_level $block $bad_chains 1
  set bad_failures [lmap entry $results {expr {[lindex $entry 1] eq "FAIL" ? [lindex $entry 0] : [continue]}}]

  set expected_good {}
  set expected_bad {
    utilization {orientation u_bank_hi} {channel u_bank_lo} {gap u_bank_hi} keepout_cells
    pin_sides layer_setting layers_used supply_pins chain_limit_setting {chain 0 length}
    {chain 0 clock} {chain 0 end}
  }
  set missed {}
  foreach name $expected_bad {
    if {$name ni $bad_failures} {
      lappend missed $name
    }
  }
  set failures 0
  set results {}
  item selftest_good [expr {$good_failures eq $expected_good}] "failed: $good_failures"
  item selftest_bad [expr {[llength $missed] == 0}] "missed: $missed; failed: $bad_failures"
  finish $work/selftest.txt
}

# ============================================================================
# Main
# ============================================================================

source $project_root/flow/common/setup.tcl

if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)} {
  selftest
} else {
  set odb    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
  set chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
  load_stage $odb

  # Placed database for the utilization target
  set placed_odb [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "$build_dir/3_2_scan_stitch.odb"}]
  set placed_block {}
  if {$level ne "polar_decoder" && [file normalize $placed_odb] ne [file normalize $odb]} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set placed_block [[$placed_db getChip] getBlock]
  }
  check_level [ord::get_db_block] $chains [expr {$level ne "polar_decoder"}] $placed_block
  finish [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/check_floorplan.txt"}]
}
if {$failures > 0} {
  exit 1
}
