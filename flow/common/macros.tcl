# ============================================================================
# macros.tcl
# Macro row along the south core edge, keep-outs and taps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# ============================================================================
# Macro row
# ============================================================================

# Pins sit on M4 at 0.108 + k * 0.096 from the macro origin, so a y on the
# 0.048 M4 track pitch puts every pin on a track. x steps by whole sites,
# rounded up so that abutting macros never overlap.
set site_width  0.054
set m4_pitch    0.048
set y [expr {ceil(($core_ly - 1e-6) / $m4_pitch) * $m4_pitch}]
set x $core_lx

foreach {pattern orientation gap} $macro_row {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set macros [lsearch -all -inline -not -exact $macros $inst]

  set x [expr {$core_lx + ceil(($x - $core_lx - 1e-6) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set width [expr {double([[$inst getBBox] getDX]) / $dbu}]
  puts [format "%-40s %-3s x %8.3f y %7.3f" [$inst getName] $orientation $x $y]
  set x [expr {$x + $width + $gap}]
}

if {[llength $macros] > 0} {
  error "Macros left without a place: [lmap inst $macros {$inst getName}]"
}
if {$x - $gap > $core_ux + 1e-6} {
  error [format "Macro row ends at %.3f, beyond the core edge %.3f" [expr {$x - $gap}] $core_ux]
}

# ============================================================================
# Channel mouths
# ============================================================================

# Soft blockages over the open end of each channel, set only if global
# routing overflows there.
foreach region $channel_mouth_blockages {
  create_blockage -region $region -soft
}

# ============================================================================
# Taps and keep-outs
# ============================================================================

# The keep-out is made by cutting the rows around each macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

# ============================================================================
# Partial blockages
# ============================================================================

# Each entry gives a box as fractions of the core and the highest cell
# density allowed in it. They follow the taps, which would treat them as
# macros and end their rows, and the global placer removes them.
if {![info exists partial_blockages]} {
  set partial_blockages {}
}
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
foreach entry $partial_blockages {
  lassign $entry x_low y_low x_high y_high density
  set region [list \
    [expr {$core_lx + $x_low * $core_width}] [expr {$core_ly + $y_low * $core_height}] \
    [expr {$core_lx + $x_high * $core_width}] [expr {$core_ly + $y_high * $core_height}]]
  create_blockage -region $region -max_density $density
  puts [format "Partial blockage at %.1f %.1f %.1f %.1f, density %d%%" {*}$region $density]
}

save_stage 2_2_macros
