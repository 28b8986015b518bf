# ============================================================================
# abstract_lef.tcl
# Block abstract with notched pin edges and open bands
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $build_dir/$view_stage.odb

# The hand-off of the top writes elsewhere, obstructs M6 and M7 and takes
# its supply pins from the M8 and M9 straps.
set view_dir       [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set band_layers    [expr {[info exists ::env(ABSTRACT_BAND_LAYERS)] ? $::env(ABSTRACT_BAND_LAYERS) : "M6"}]
set supply_layers  [expr {[info exists ::env(ABSTRACT_SUPPLY_LAYERS)] ? $::env(ABSTRACT_SUPPLY_LAYERS) : ""}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
file mkdir $view_dir
write_abstract_lef $view_dir/$level.raw.lef

# ============================================================================
# Obstructions
# ============================================================================

# M1 to M5 belong to the partition and are obstructed whole, but for a
# notch round each signal pin, one spacing wide on its three inner sides.
# The partition routes its own wires to the pins along its edges, so an
# open strip there lets the top's wires short to them (run 41: 39 shorts
# and 238 DRC markers at the slices' pin edges). M6 is obstructed
# everywhere but in the bands that the top routes over. The partition's
# own wires never enter the bands, which are routing blockages inside it.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc rect {x_low y_low x_high y_high} {
  return "      RECT [um $x_low] [um $y_low] [um $x_high] [um $y_high] ;\n"
}
set x_low  [$die xMin]
set x_high [$die xMax]
set y_low  [$die yMin]
set y_high [$die yMax]

set bands [dict create]
foreach layer $band_layers {
  dict set bands $layer {}
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[dict exists $bands $layer]} {
    dict lappend bands $layer [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}

# Notches by layer and edge
set tech [ord::get_db_tech]
set notches [dict create]
set depth 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5}} {
        continue
      }
      set space [[$tech findLayer $layer] getSpacing]
      set left   [expr {max($x_low,  [$box xMin] - $space)}]
      set bottom [expr {max($y_low,  [$box yMin] - $space)}]
      set right  [expr {min($x_high, [$box xMax] + $space)}]
      set top    [expr {min($y_high, [$box yMax] + $space)}]
      if {[$box yMin] == $y_low} {
        set edge south
        set reach [expr {$top - $y_low}]
      } elseif {[$box yMax] == $y_high} {
        set edge north
        set reach [expr {$y_high - $bottom}]
      } elseif {[$box xMin] == $x_low} {
        set edge west
        set reach [expr {$right - $x_low}]
      } elseif {[$box xMax] == $x_high} {
        set edge east
        set reach [expr {$x_high - $left}]
      } else {
        error "pin [$bterm getName] does not reach the outline"
      }
      set depth [expr {max($depth, $reach)}]
      set boxes {}
      if {[dict exists $notches $layer $edge]} {
        set boxes [dict get $notches $layer $edge]
      }
      lappend boxes [list $left $bottom $right $top]
      dict set notches $layer $edge $boxes
    }
  }
}
set depth [expr {$depth + 4 * [$tech getManufacturingGrid]}]

# Edge strip of one side, cut by its notches
proc edge_strip {edge boxes} {
  global x_low x_high y_low y_high depth

  # Coordinates along and across the edge
  if {$edge in {south north}} {
    set span_low  $x_low
    set span_high $x_high
    lassign [list $y_low $y_high] outline_low outline_high
  } else {
    set span_low  [expr {$y_low + $depth}]
    set span_high [expr {$y_high - $depth}]
    lassign [list $x_low $x_high] outline_low outline_high
    set boxes [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]
  }
  if {$edge in {south west}} {
    set strip_low  $outline_low
    set strip_high [expr {$outline_low + $depth}]
  } else {
    set strip_low  [expr {$outline_high - $depth}]
    set strip_high $outline_high
  }

  # Pieces between and behind the notches
  set pieces {}
  set position $span_low
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box along_low across_low along_high across_high
    if {$along_low > $position} {
      lappend pieces [list $position $strip_low $along_low $strip_high]
    }
    if {$edge in {south west} && $across_high < $strip_high} {
      lappend pieces [list $along_low $across_high $along_high $strip_high]
    }
    if {$edge in {north east} && $across_low > $strip_low} {
      lappend pieces [list $along_low $strip_low $along_high $across_low]
    }
    set position [expr {max($position, $along_high)}]
  }
  if {$position < $span_high} {
    lappend pieces [list $position $strip_low $span_high $strip_high]
  }

  set text ""
  foreach piece $pieces {
    lassign $piece a b c d
    if {$edge in {south north}} {
      append text [rect $a $b $c $d]
    } else {
      append text [rect $b $a $d $c]
    }
  }
  return $text
}

# The obstructions are spaced as wires of minimum width, as the shapes
# under them are: at their drawn width the kit's wide-metal spacing
# (0.072 um on M5) left no access point on any pin.
set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  set width [[$tech findLayer $layer] getWidth]
  append obs "    LAYER $layer DESIGNRULEWIDTH [um $width] ;\n"
  append obs [rect [expr {$x_low + $depth}] [expr {$y_low + $depth}] \
                   [expr {$x_high - $depth}] [expr {$y_high - $depth}]]
  foreach edge {south north west east} {
    set boxes {}
    if {[dict exists $notches $layer $edge]} {
      set boxes [dict get $notches $layer $edge]
    }
    append obs [edge_strip $edge $boxes]
  }
}
set band_count 0
dict for {layer layer_bands} $bands {
  append obs "    LAYER $layer ;\n"
  # A band may stop short of a macro row (m6_bands_over_macros), so each
  # band's height is obstructed outside its own pieces.
  set pieces [dict create]
  foreach band $layer_bands {
    lassign $band band_low band_high piece_low piece_high
    dict lappend pieces [list $band_low $band_high] [list $piece_low $piece_high]
  }
  set y $y_low
  foreach key [lsort -index 0 -integer [dict keys $pieces]] {
    lassign $key band_low band_high
    if {$band_low > $y} {
      append obs [rect $x_low $y $x_high $band_low]
    }
    set x $x_low
    foreach piece [lsort -index 0 -integer [dict get $pieces $key]] {
      lassign $piece piece_low piece_high
      if {$piece_low > $x} {
        append obs [rect $x $band_low $piece_low $band_high]
      }
      set x [expr {max($x, $piece_high)}]
    }
    if {$x < $x_high} {
      append obs [rect $x $band_low $x_high $band_high]
    }
    set y $band_high
  }
  if {$y < $y_high} {
    append obs [rect $x_low $y $x_high $y_high]
  }
  incr band_count [dict size $pieces]
}
append obs "  END\n"

set handle [open $view_dir/$level.raw.lef]
set text [read $handle]
close $handle

# ============================================================================
# Supply pins
# ============================================================================

# A block without supply terminals gets every special wire of its grid as
# a pin, vias and followpins included. Such pins and the via definitions
# that they use are replaced by the straps on the supply layers.
if {[llength $supply_layers]} {
  set pins ""
  set supply_nets {}
  foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    lappend supply_nets $name
    set shapes [dict create]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in $supply_layers} {
          dict append shapes $layer "  [rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]"
        }
      }
    }
    if {[dict size $shapes] != [llength $supply_layers]} {
      error "$name has straps on [dict keys $shapes], not on every one of $supply_layers"
    }
    append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer $supply_layers {
      append pins "      LAYER $layer ;\n[dict get $shapes $layer]"
    }
    append pins "    END\n  END $name\n"
  }
  if {![llength $supply_nets]} {
    error "no supply net in $level"
  }

  set kept {}
  set skip ""
  foreach line [split $text \n] {
    if {$skip ne ""} {
      if {$line eq $skip} {
        set skip ""
      }
      continue
    }
    if {[regexp {^VIA (\S+)$} $line -> name]} {
      set skip "END $name"
      continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name] && $name in $supply_nets} {
      set skip "  END $name"
      continue
    }
    if {$pins ne "" && ($line eq "  OBS" || $line eq "END $level")} {
      lappend kept [string trimright $pins \n]
      set pins ""
    }
    lappend kept $line
  }
  set text [regsub -all {\n\n\n+} [join $kept \n] "\n\n"]
  puts "Supply pins of [join $supply_nets {, }] on [join $supply_layers {, }]"
}

if {![regsub {  OBS\n.*?  END\n} $text $obs text]} {
  regsub "END $level\n" $text "${obs}END $level\n" text
}
set handle [open $view_dir/$level.lef w]
puts -nonewline $handle $text
close $handle
file delete $view_dir/$level.raw.lef
puts "Abstract with $band_count open bands on [join $band_layers {, }] written"
