# ============================================================================
# pdn.tcl
# Partition power grid and the M6 bands kept for the top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_3_pins.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M6 straps sit at the start of each period, clear of the band that the top
# routes over. They are the partition's supply pins, and their width is
# derived in the specification from the partition's current.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_period -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_keepout]
# The macros' M4 rails are 8 um long, and the core's M5 straps cross each
# one only once or twice, which left 1.35% of drop on VSS inside a
# register file. Straps every 1.08 um over each macro land on every rail
# several times.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# M6 bands
# ============================================================================

set m6 [$tech findLayer M6]
set x_low  [$die xMin]
set x_high [$die xMax]

# A level may keep the bands off its macro row (m6_bands_over_macros 0).
# The macros block M1 to M4, so wires between their pins and the cells
# beyond them cross the row on M6, where the bands and the 0.544 um supply
# pairs leave 2.4 um of each 5.4 um period. Over the slice's g_bank[1]
# upper macro the router left four M6 violations in runs 48 and 51.
if {![info exists m6_bands_over_macros]} {
  set m6_bands_over_macros 1
}
set row_box {}
if {!$m6_bands_over_macros} {
  set keepout [expr {round($macro_keepout * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    if {$row_box eq {}} {
      set row_box $corners
    } else {
      lassign $row_box a b c d
      lassign $corners e f g h
      set row_box [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  # A row that reaches the core's edge takes the margin beyond it too.
  lassign $row_box a b c d
  if {$a <= [$core xMin]} {
    set a $x_low
  }
  if {$c >= [$core xMax]} {
    set c $x_high
  }
  set row_box [list $a $b $c $d]
}

set band_count 0
set band_pieces 0
for {set y [expr {[$core yMin] + round($m6_band_offset * $dbu)}]} \
    {$y + round($m6_band_width * $dbu) <= [$core yMax]} \
    {incr y [expr {round($m6_period * $dbu)}]} {
  set y_top [expr {$y + round($m6_band_width * $dbu)}]
  set pieces [list [list $x_low $x_high]]
  if {$row_box ne {}} {
    lassign $row_box row_x_low row_y_low row_x_high row_y_high
    if {$row_y_high > $y && $row_y_low < $y_top} {
      set pieces {}
      if {$row_x_low > $x_low} {
        lappend pieces [list $x_low $row_x_low]
      }
      if {$row_x_high < $x_high} {
        lappend pieces [list $row_x_high $x_high]
      }
    }
  }
  foreach piece $pieces {
    odb::dbObstruction_create $block $m6 [lindex $piece 0] $y [lindex $piece 1] $y_top
    incr band_pieces
  }
  incr band_count
}
puts "$band_count M6 bands of $m6_band_width um every $m6_period um, in $band_pieces pieces"

save_stage 2_4_pdn
