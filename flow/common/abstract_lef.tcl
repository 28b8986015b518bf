# ============================================================================
# abstract_lef.tcl
# Partition abstract with the M6 bands left open
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $build_dir/$view_stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
file mkdir $build_dir/views
write_abstract_lef $build_dir/views/$level.raw.lef

# ============================================================================
# Obstructions
# ============================================================================

# M1 to M5 belong to the partition and are obstructed but for a strip along
# the edge that keeps the pins (0.084 um deep) reachable, and M6 everywhere
# but in the bands that the top routes over. The partition's own wires never
# enter the bands, which are routing blockages inside it.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set x_low  [um [$die xMin]]
set x_high [um [$die xMax]]
set y_low  [um [$die yMin]]
set y_high [um [$die yMax]]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -index 0 -integer $bands]

set pin_strip 0.2
set inner [list [expr {$x_low + $pin_strip}] [expr {$y_low + $pin_strip}] \
                [expr {$x_high - $pin_strip}] [expr {$y_high - $pin_strip}]]
set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obs "    LAYER $layer ;\n      RECT [join [lmap value $inner {format %.3f $value}] " "] ;\n"
}
append obs "    LAYER M6 ;\n"
set y [$die yMin]
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $y} {
    append obs "      RECT $x_low [um $y] $x_high [um $band_low] ;\n"
  }
  set y $band_high
}
if {$y < [$die yMax]} {
  append obs "      RECT $x_low [um $y] $x_high $y_high ;\n"
}
append obs "  END\n"

set handle [open $build_dir/views/$level.raw.lef]
set text [read $handle]
close $handle
if {![regsub {  OBS\n.*?  END\n} $text $obs text]} {
  regsub "END $level\n" $text "${obs}END $level\n" text
}
set handle [open $build_dir/views/$level.lef w]
puts -nonewline $handle $text
close $handle
file delete $build_dir/views/$level.raw.lef
puts "Abstract with [llength $bands] open M6 bands written"
