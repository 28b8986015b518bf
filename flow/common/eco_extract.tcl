# ============================================================================
# eco_extract.tcl
# Parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads the SPEF.
source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
load_stage $build_dir/$eco_from.odb 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_to}_start.spef
