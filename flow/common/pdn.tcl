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
set band_count 0
for {set y [expr {[$core yMin] + round($m6_band_offset * $dbu)}]} \
    {$y + round($m6_band_width * $dbu) <= [$core yMax]} \
    {incr y [expr {round($m6_period * $dbu)}]} {
  odb::dbObstruction_create $block $m6 $x_low $y $x_high [expr {$y + round($m6_band_width * $dbu)}]
  incr band_count
}
puts "$band_count M6 bands of $m6_band_width um every $m6_period um"

save_stage 2_4_pdn
