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

if {![info exists pin_spacing_tracks]} {
  set pin_spacing_tracks 1
}

# ============================================================================
# Even spread
# ============================================================================

# Ports that match pin_even_patterns are placed here, evenly over the span
# of their group, in bit order with the matching buses interleaved bit by
# bit, and on the edge's layers in turn. place_pins then places the rest
# and leaves these where they stand. Left to place_pins, the slice's 512
# lane pins packed into 28 um at one end of their 32 um span, and the
# router stalled under them (runs 26 and 30).
if {![info exists pin_even_patterns]} {
  set pin_even_patterns {}
}

# Bit index of a port name, -1 for a scalar.
proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc track_positions {block layer_name along} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "No track grid on $layer_name"
  }
  if {$along eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc spread_group {block side from to names layers} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set tech [ord::get_db_tech]
  set horizontal_edge [expr {$side in {north south}}]
  set along [expr {$horizontal_edge ? "x" : "y"}]
  # Bus order: bit by bit, with the buses in the order of their ports.
  set buses {}
  foreach name $names {
    set base [regsub {\[\d+\]$} $name {}]
    dict lappend buses $base $name
  }
  set width 0
  dict for {base members} $buses {
    set members [lsort -command {apply {{a b} {expr {[port_bit $a] - [port_bit $b]}}}} $members]
    dict set buses $base $members
    set width [expr {max($width, [llength $members])}]
  }
  set ordered {}
  for {set bit 0} {$bit < $width} {incr bit} {
    dict for {base members} $buses {
      if {$bit < [llength $members]} {
        lappend ordered [lindex $members $bit]
      }
    }
  }
  # Corner avoidance of 2 um, as place_pins keeps.
  set lo [expr {round(max($from, 2.0) * $dbu)}]
  set edge_length [expr {$horizontal_edge ? [$die dx] : [$die dy]}]
  set hi [expr {round(min($to, double($edge_length) / $dbu - 2.0) * $dbu)}]
  set count [llength $ordered]
  set step  [expr {double($hi - $lo) / $count}]
  set used  {}
  set index 0
  foreach name $ordered {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer  [$tech findLayer $layer_name]
    set target [expr {$lo + ($index + 0.5) * $step}]
    set best {}
    foreach track [track_positions $block $layer_name $along] {
      if {$track < $lo || $track > $hi || [dict exists $used $layer_name,$track]} {
        continue
      }
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq {}} {
      error "No free $layer_name track for $name"
    }
    # Block the neighbouring tracks on the layer too, so that pins on one
    # layer stand at least pin_spacing_tracks apart.
    set pitch [$layer getPitch]
    for {set k [expr {-$::pin_spacing_tracks + 1}]} {$k < $::pin_spacing_tracks} {incr k} {
      dict set used $layer_name,[expr {$best + $k * $pitch}] 1
    }
    set width_um [expr {double([$layer getWidth]) / $dbu}]
    # Deep enough for the layer's minimum area.
    set depth_um [expr {max(2 * $width_um, ceil([$layer getArea] / $width_um * 1000 + 1) / 1000.0)}]
    set position_um [expr {double($best) / $dbu}]
    switch $side {
      north { set location [list $position_um [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position_um [expr {double([$die yMin]) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position_um] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position_um] }
    }
    if {$horizontal_edge} {
      set size [list $width_um $depth_um]
    } else {
      set size [list $depth_um $width_um]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "$count pins spread evenly on $side from [expr {$lo / $dbu}] to [expr {$hi / $dbu}] um, [format %.3f [expr {$step / $dbu}]] um apart"
}

set even [match_ports $pin_even_patterns]
if {[llength $even] > 0} {
  foreach {side start end patterns} $pin_groups {
    set names {}
    foreach name [match_ports $patterns] {
      if {$name in $even} {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    set length [expr {$side in {north south} ? $die_width : $die_height}]
    set layers [expr {$side in {north south} ? $pin_layers_horizontal_edge : $pin_layers_vertical_edge}]
    spread_group $block $side [expr {$start * $length}] [expr {$end * $length}] $names $layers
  }
}

# ============================================================================
# Side constraints
# ============================================================================

set edge_names {north top south bottom east right west left}
set placed {}
foreach {side start end patterns} $pin_groups {
  set names {}
  foreach name [match_ports $patterns] {
    if {$name in $even} {
      lappend placed $name
      continue
    }
    if {[lsearch -exact $placed $name] < 0} {
      lappend names $name
      lappend placed $name
    }
  }
  if {[llength $names] == 0} {
    if {[llength [match_ports $patterns]] > 0} {
      continue
    }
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

place_pins \
  -hor_layers $pin_layers_vertical_edge \
  -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 2 \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_3_pins
