# ============================================================================
# floorplan.tcl
# Partition core outline sized from the synthesized area
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_netlist $build_dir/synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Area with scan flops
# ============================================================================

# Flops are still plain here. Count each at the area of its scan twin, since
# the swap comes after the outline is fixed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Outline
# ============================================================================

set site_width  0.054
set row_height  0.270
set tap_area    [expr {0.108 * $row_height}]

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set row_count   [expr {int(ceil($core_width * $core_aspect / $row_height))}]
set tap_total   [expr {$row_count * ($core_width / 25.0 + 2) * $tap_area}]

# Taps come with the rows. Add their area once and size again.
set core_area   [expr {($cell_area + $macro_area + $tap_total) / $target_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set site_count  [expr {int(ceil($core_width / $site_width))}]
set row_count   [expr {int(ceil($core_width * $core_aspect / $row_height))}]
set core_width  [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_total]
puts [format "Sized from the area: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# The outlines were fixed with the RTL (specification, Floorplan). A level
# that names its outline takes it as given; the figures above then show only
# how far the synthesized area has moved from it. The core must hold whole
# sites and rows.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set sites [expr {$core_width / $site_width}]
  set rows  [expr {$core_height / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "Fixed outline %.3f x %.3f um holds %.4f sites and %.4f rows" $die_width $die_height $sites $rows]
  }
  puts [format "Fixed outline: utilization %.1f%% at the sized area" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
}
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t

source $::env(PROJECT_ROOT)/flow/common/tracks.tcl

# ============================================================================
# Tie cells
# ============================================================================

set tie_low  [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_low 0]
repair_tie_fanout -separation 0 [lindex $tie_high 0]

save_stage 2_1_floorplan
