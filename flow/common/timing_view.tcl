# ============================================================================
# timing_view.tcl
# Partition timing view at one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_libs_one_corner $process
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $build_dir/$view_stage.odb

# SDC_FOR_VIEWS leaves out the port drivers, which write_timing_model would
# fold into every arc.
set ::env(SDC_FOR_VIEWS) 1
set tree_built [expr {$view_stage ni {3_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$view_stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} elseif {$tree_built} {
  # A view from a routed estimate lets the top start before the partition
  # is finished.
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

file mkdir $build_dir/views
set view $build_dir/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

if {!$tree_built} {
  # Before the tree is built the arcs are measured from an ideal clock, yet
  # the model states the unbuffered clock gates' delay (about 490 ps) as a
  # clock tree path, which the top takes off every arc while its own clock is
  # ideal. The early view therefore carries a tree path of zero.
  set handle [open $view]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_(?:rise|fall)\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_(?:rise|fall)\(scalar\) \{\s*values\(")[-0-9.]+} $text {\10.00000\20.00000} text]
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "Clock tree paths set to zero: $count"
}
