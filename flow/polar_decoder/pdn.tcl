# ============================================================================
# pdn.tcl
# Top power mesh over the partitions' M6 pins, fed from M9 bumps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_3_pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

# M8 and M9 straps stand on the bump rows and columns.
set mesh_width   1.6
set mesh_spacing [expr {$bump_vss_offset - $bump_vdd_offset - $mesh_width}]
set m9_offset    [expr {$bump_vdd_offset - $mesh_width / 2 - $core_lx}]
set m8_offset    [expr {$bump_vdd_offset - $mesh_width / 2 - $core_ly}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The top's share of the drop is 2%. With M7 every 10.8 um and three M8
# and M9 straps of each rail to a bump pitch, run 44 read 4.21% on VDD.
# Each rail's M7 straps now cross every partition supply pin each 2.7 um,
# and M8 and M9 carry five straps of each rail to a bump pitch, 8 um apart,
# so that the bump rows and columns keep theirs.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0
set strap_width  2.0
set strap_pitch  [expr {floor($bump_pitch / 5 * 1000) / 1000}]
set strap_gap    [expr {floor(($strap_pitch / 2 - $strap_width) * 1000) / 1000}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset [expr {$m8_offset - $strap_pitch}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset [expr {$m9_offset - $strap_pitch}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing than pdngen's default arrays
# between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks \
  -halo [lrepeat 4 $block_keepout]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_4_pdn
