# ============================================================================
# pins.tcl
# Port placement by side from the level's pin groups
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ============================================================================
# Side constraints
# ============================================================================

set edge_names {north top south bottom east right west left}
set placed {}
foreach {side start end patterns} $pin_groups {
  set names {}
  foreach name [match_ports $patterns] {
    if {[lsearch -exact $placed $name] < 0} {
      lappend names $name
      lappend placed $name
    }
  }
  if {[llength $names] == 0} {
    error "Pin group $side $patterns matches no port"
  }
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  set from   [format %.3f [expr {$start * $length}]]
  set to     [format %.3f [expr {$end * $length}]]
  set edge   [dict get $edge_names $side]
  puts "[llength $names] pins on $side from $from to $to um"
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "Ports without a side: $missing"
}

if {![info exists pin_spacing_tracks]} {
  set pin_spacing_tracks 1
}
place_pins \
  -hor_layers $pin_layers_vertical_edge \
  -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 2 \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_3_pins
