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
source $::env(PROJECT_ROOT)/flow/common/tracks.tcl

# ============================================================================
# Blocks
# ============================================================================

# Block pins stand on the blocks' own tracks, and a block's pin can be
# reached only where the top's track of its layer crosses it. The M3 and M5
# tracks repeat every 0.144 um in x and the M4 tracks every 0.048 um in y,
# so a block kept upright in x stands at a multiple of 0.144 um. With the
# M5 grid of tracks.tcl, one mirrored in x has its M3 and M5 pins on track
# with x + width = 0.126 um modulo 0.144 um. Each position is rounded down,
# so no channel grows past its 11.88 um.
set x_pitch 0.144
set y_pitch 0.048
set mirrored_phase 0.126

proc floor_to {value pitch {phase 0.0}} {
  return [expr {floor(($value - $phase) / $pitch + 1e-6) * $pitch + $phase}]
}

set x_west  [floor_to $die_margin $x_pitch]
set x_east  [expr {[floor_to [expr {$x_west + 2 * $slice_width + $block_channel}] $x_pitch $mirrored_phase] - $slice_width}]
set y_lower $die_margin
set y_spine [floor_to [expr {$die_margin + $slice_height + $block_channel}] $y_pitch]
set y_upper [expr {$y_spine + $spine_height + $block_channel}]
set corners [dict create \
  upper_west [list $x_west $y_upper] upper_east [list $x_east $y_upper] \
  lower_west [list $x_west $y_lower] lower_east [list $x_east $y_lower] \
  spine_west [list $x_west $y_spine]]

foreach {name place orientation} $block_placement {
  lassign [dict get $corners $place] x y
  set x [format %.3f $x]
  set y [format %.3f $y]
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

# ============================================================================
# Channels
# ============================================================================

# The top's own cells stand in the spine east of the list manager, where the
# lanes of all four slices and the list manager's east edge meet. The die
# margins are kept for wires, and the channels between the slices of a row
# take buffers. The west margin beside the list manager stays open too, for
# the buffers of the LLR and descriptor ports, whose list manager pins face
# it. Closed, it left 214 ports with no buffer before a partition pin (run
# 44). No cell stands under a hard blockage, so the taps and end caps that
# reach under one are removed.
#
# The channels between the spine and the slices carry the broadcast branch
# nets along the slices' port edges. Under a hard blockage the slew repair
# of trial run 53 put 1,071 buffers there that the legalizer then moved up
# to 69 um away, and the global route after it did not end in 35 minutes.
# These channels take soft blockages instead, which keep the global placer
# out and let repair buffers stand beside their wires.
set spine_top  [expr {$y_spine + $spine_height}]
set lower_edge [expr {$y_lower + $slice_height}]
set upper_edge $y_upper
set central_low  [expr {$x_west + $slice_width}]
set central_high [expr {$x_east}]
set keep_clear [list \
  [list 0 0 $die_width $lower_edge hard] \
  [list 0 $lower_edge $die_width $y_spine soft] \
  [list 0 $spine_top $die_width $upper_edge soft] \
  [list 0 $upper_edge $die_width $die_height hard] \
  [list [expr {$die_width - $die_margin}] $y_spine $die_width $spine_top hard]]
foreach region $keep_clear {
  lassign $region x_low y_low x_high y_high kind
  set soft [expr {$kind eq "soft" ? "-soft" : ""}]
  # The central channels between the slices of a row stay open.
  if {$y_high <= $y_spine + 1e-6 || $y_low >= $spine_top - 1e-6} {
    create_blockage -region [list $x_low $y_low $central_low $y_high] {*}$soft
    create_blockage -region [list $central_high $y_low $x_high $y_high] {*}$soft
  } else {
    create_blockage -region [list $x_low $y_low $x_high $y_high] {*}$soft
  }
}

set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Taps and end caps removed under blockages: $removed"

# The rows above and below the slices reach the open channels between
# them only through blockages, so the taps that tapcell spaced along them
# were all removed (run 41: 373 cells on untapped wells there). Every open
# stretch of a row that is left without a tap gets one at its west end.
set keepout [expr {round($block_keepout * $dbu)}]
set closed {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  lappend closed [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                         [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width  [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set open [list [list [$box xMin] [$box xMax]]]
  foreach area $closed {
    lassign $area x_low y_low x_high y_high
    if {$y_low >= [$box yMax] || $y_high <= [$box yMin]} {
      continue
    }
    set remaining {}
    foreach stretch $open {
      lassign $stretch low high
      if {$x_high <= $low || $x_low >= $high} {
        lappend remaining $stretch
        continue
      }
      if {$x_low > $low} {
        lappend remaining [list $low $x_low]
      }
      if {$x_high < $high} {
        lappend remaining [list $x_high $high]
      }
    }
    set open $remaining
  }
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set taps [dict get $taps_by_row [$box yMin]]
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  foreach stretch $open {
    lassign $stretch low high
    set tapped 0
    foreach tap $taps {
      if {[lindex $tap 0] < $high && [lindex $tap 1] > $low} {
        set tapped 1
      }
    }
    set x [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
    if {$tapped || $x + $tap_width > $high} {
      continue
    }
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "Taps added in open channel rows: $added"

# ============================================================================
# Repeaters on the list manager's broadcast nets
# ============================================================================

# A list manager output that reaches both rows of slices spans about
# 340 um of wire. Driven from the partition's port cell alone, run 41 read
# 145.6 fF and 1,446 ps to a slice's first cell in flat timing, which the
# views do not show. Each such net is split at the spine by one repeater
# for each slice that it reaches. With one repeater for each row of slices
# (runs 42 to 61), the branch to the east slice ran about 100 um along the
# channel between the spine and that row, where the west slice's lanes
# turn west above the list manager: the upper channel's global route of
# run 61 held 526 nets across x = 108 um, 121 of them branches bound for
# u_slice1, and the route cleared its overflow only after 19 extra
# iterations, sending nets round the die margins where the repair's
# buffers had no rows (legalized up to 68.8 um away, setup -151.6 ps).
# With one repeater for each slice, run 63 needed 7 extra iterations and
# its repair ended at +21.7 ps.
# A repeater of its own lets the east slice's branch cross the spine's own
# area, which routes on every layer, and enter the channel only below its
# pins. Each repeater starts in the spine, under the centre of its slice's
# pins, or in the channel where the list manager stands below them. The
# resizer must not touch the branch nets during global placement: its
# buffer removal in the timing-driven global placement of run 42 took every
# repeater out again, and with the repeaters themselves marked,
# repair_design stopped on the first net that it wanted to buffer before
# one (RSZ-3006). The placement stage frees the branch nets again.
set repeater_master [[ord::get_db] findMaster $broadcast_repeater]
set manager_box [[$block findInst u_list_manager] getBBox]
set repeater_inset [expr {round(2.0 * $dbu)}]
set split 0
foreach driver [[$block findInst u_list_manager] getITerms] {
  set net [$driver getNet]
  if {[$driver getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads [dict create]
  foreach load [$net getITerms] {
    set name [[$load getInst] getName]
    if {$name in {u_slice0 u_slice1 u_slice2 u_slice3}} {
      dict lappend loads $name $load
    }
  }
  if {[dict size $loads] < 2} {
    continue
  }
  dict for {slice slice_loads} $loads {
    set index [string index $slice end]
    set repeater [odb::dbInst_create $block $repeater_master "broadcast_slice${index}_$split"]
    set branch [odb::dbNet_create $block "broadcast_slice${index}_$split"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $branch
    set x_sum 0
    foreach load $slice_loads {
      $load disconnect
      $load connect $branch
      lassign [$load getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
    }
    set x [expr {$x_sum / [llength $slice_loads]}]
    # Upper slices stand above the spine, lower ones below it.
    set upper [expr {[[[$block findInst $slice] getBBox] yMin] > [$manager_box yMax]}]
    set over_manager [expr {$x > [$manager_box xMin] && $x < [$manager_box xMax]}]
    if {$over_manager} {
      set y [expr {$upper ? [$manager_box yMax] + $repeater_inset : [$manager_box yMin] - $repeater_inset}]
    } else {
      set y [expr {$upper ? [$manager_box yMax] - $repeater_inset : [$manager_box yMin] + $repeater_inset}]
    }
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    $branch setDoNotTouch 1
  }
  incr split
}
puts "Broadcast nets split at the spine: $split"

set tie_low  [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_low 0]
repair_tie_fanout -separation 0 [lindex $tie_high 0]

save_stage 2_2_macros
