# ============================================================================
# timing_view.tcl
# Block timing view at one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_libs_one_corner $process
foreach hard_block $hard_blocks {
  read_liberty $build_root/$hard_block/views/${hard_block}_$corner.lib
}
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

# The hand-off of the top names its own folder.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

# ============================================================================
# Input slopes
# ============================================================================

# A model written at one input slope holds for that slope alone: at SS the
# worst input path of either partition loses about a third of every ps of
# slope at its pin, most where a hold delay cell follows the pin. Run 43's
# top, timed on models written at zero slope, left 871 partition inputs
# over the kit's 320 ps and one at 746 ps. One model is written for each
# slope below, every setup and hold value becomes a table over the slope
# at its pin, and every data input takes the last point as its
# max_transition, so that the top's repair keeps the slope within the
# table. The limit is below the kit's because the top's net continues
# inside the partition, which the model sees only as pin capacitance.
set input_slopes {10 50 100 150 200}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    lappend data_inputs $port
  }
}

set models {}
foreach slope $input_slopes {
  set_input_transition $slope $data_inputs
  set model $view_dir/${level}_${corner}_slope$slope.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $model
  set handle [open $model]
  lappend models [split [read $handle] \n]
  close $handle
  file delete $model
}

# Merge, line by line
# The models differ only in their numbers, which is checked on every line.
set base [lindex $models 0]
set lines {}
set tables 0
for {set index 0} {$index < [llength $base]} {incr index} {
  set line [lindex $base $index]
  set shape [regsub -all {[-0-9.]+} $line #]
  foreach model [lrange $models 1 end] {
    if {[regsub -all {[-0-9.]+} [lindex $model $index] #] ne $shape} {
      error "models differ in shape at line [expr {$index + 1}]: $line"
    }
  }
  set header [lindex $lines end]
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $header -> indent edge]
      && [regexp {^(\s*)values\("[-0-9.]+"\);$} $line -> pad]} {
    set values {}
    foreach model $models {
      regexp {values\("([-0-9.]+)"\)} [lindex $model $index] -> value
      lappend values $value
    }
    lset lines end "${indent}${edge}_constraint(input_slope) \{"
    lappend lines "${pad}index_1(\"[join $input_slopes {, }]\");"
    lappend lines "${pad}values(\"[join $values {, }]\");"
    incr tables
    continue
  }
  lappend lines $line
}
if {$tables == 0} {
  error "no setup or hold value found in the model"
}
set text [join $lines \n]

set template "  lu_table_template(input_slope) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $input_slopes {, }]\");\n  }\n"
if {![regsub {\n(  lu_table_template\()} $text "\n$template\\1" text]} {
  error "no table template in the model"
}
set limit [lindex $input_slopes end]
set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n)(?!\s*clock : true)} $text "\\1\\2  max_transition : $limit;\n" text]
puts "Input slope tables: $tables, inputs limited to $limit ps: $limited"

if {!$tree_built} {
  # Before the tree is built the arcs are measured from an ideal clock, yet
  # the model states the unbuffered clock gates' delay (about 490 ps) as a
  # clock tree path, which the top takes off every arc while its own clock is
  # ideal. The early view therefore carries a tree path of zero.
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_(?:rise|fall)\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_(?:rise|fall)\(scalar\) \{\s*values\(")[-0-9.]+} $text {\10.00000\20.00000} text]
  puts "Clock tree paths set to zero: $count"
}

set view $view_dir/${level}_$corner.lib
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# ============================================================================
# Minimum view
# ============================================================================

# The model gives each output one clock-to-output arc, from its latest path,
# and the top would read that arc for hold too. On run 66 the slices' lane
# outputs read 698.5 ps there against 354.8 ps flat, so the top's repair saw
# +312 ps where flat timing missed hold by 35.6 ps. A second library, which
# the top reads for minimum delays alone, lowers each output's arcs by the
# spread between its latest and earliest data paths. The clock tree's own
# spread is left out, because the model states it in its minimum and maximum
# tree paths.
proc data_arrival {port min_max} {
  set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [expr {[$end data_arrival_time] - [$end source_clk_latency]}]
}

set spreads {}
foreach port [all_outputs] {
  set latest [data_arrival $port max]
  set earliest [data_arrival $port min]
  if {$latest eq {} || $earliest eq {}} {
    continue
  }
  set spread [sta::format_time [expr {max(0.0, $latest - $earliest)}] 5]
  dict set spreads [get_full_name $port] $spread
}
if {[dict size $spreads] == 0} {
  error "no output path found for the minimum view"
}

set min_lines {}
set pin {}
set lowered 0
set arc_values 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*library\s*\(\s*(\w+)\s*\)} $line -> library]} {
    regsub {\(\s*\w+\s*\)} $line "(${library}_min)" line
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set arc_values 1
  } elseif {$arc_values && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> pad numbers]} {
    set arc_values 0
    if {[dict exists $spreads $pin]} {
      set spread [dict get $spreads $pin]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {max(0.0, [string trim $value] - $spread)}]]
      }
      set line "${pad}values(\"[join $values ,]\");"
      incr lowered
    }
  }
  lappend min_lines $line
}
if {$lowered == 0} {
  error "no output arc lowered in the minimum view"
}
set spread_values [dict values $spreads]
puts "Minimum view: [dict size $spreads] outputs, $lowered arc tables lowered,\
  spread up to [tcl::mathfunc::max {*}$spread_values] ps"

set handle [open $view_dir/${level}_${corner}_min.lib w]
puts -nonewline $handle [join $min_lines \n]
close $handle
