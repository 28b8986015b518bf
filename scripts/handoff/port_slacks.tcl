# ============================================================================
# port_slacks.tcl
# Worst setup and hold slack at every decoder port
# ============================================================================

# SLACK_SESSION is view (the decoder's LEF and Liberty in a wrapper, in
# openroad) or flat (every level's routed netlist and parasitics, in sta).
set session   $::env(SLACK_SESSION)
set corner    $::env(SLACK_CORNER)
set sdc_file  $::env(SLACK_SDC)
set output    $::env(SLACK_OUT)
set handoff   $::env(HANDOFF_DIR)

# The flat session runs in sta, which names two commands otherwise.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set process [dict get {slow SS fast FF} $corner]
set start [clock seconds]

# ============================================================================
# Libraries and netlists
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $process
foreach lib [kit_liberty $process] {
  read_liberty $lib
}

if {$session eq "view"} {
  read_liberty $handoff/${level}_$corner.lib
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $handoff/$level.lef
  read_verilog $::env(SLACK_WRAPPER)
  link_design ${level}_wrapper
  set instance [get_cells *]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne $level} {
    error "the wrapper must hold one $level and nothing else"
  }
} elseif {$session eq "flat"} {
  # Macros of the partitions, named in their level settings
  foreach hard_block $hard_blocks {
    set reader [interp create]
    $reader eval [list source $project_root/flow/$hard_block/settings.tcl]
    foreach master [$reader eval {set macro_masters}] {
      read_liberty $lib_dir/$master.lib
    }
    interp delete $reader
  }
  foreach netlist_level [concat $level $hard_blocks] {
    read_verilog $build_root/$netlist_level/final.v
  }
  link_design $level
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      error "[get_full_name $cell] has no Liberty cell"
    }
  }

  # The partitions' parasitics by copy, read again after the SDC, whose
  # set_load is timed wrongly on parasitics read before it.
  set copies {}
  foreach hard_block $hard_blocks {
    foreach cell [get_cells -filter "ref_name == $hard_block" *] {
      lappend copies [get_full_name $cell] $hard_block
    }
  }
  proc read_parasitics {} {
    global build_root level copies
    read_spef $build_root/$level/final.spef
    foreach {instance block} $copies {
      read_spef -path $instance $build_root/$block/final.spef
    }
  }
  read_parasitics
} else {
  error "SLACK_SESSION is $session, not view or flat"
}
puts "Linked in [expr {[clock seconds] - $start}] s"

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean arrival of the built tree. The
# partitions' macro derates are read beside the top's SDC, as inside the
# partitions' views.
set clock_tree_built 1
read_sdc $sdc_file
if {$session eq "flat"} {
  foreach hard_block $hard_blocks {
    read_sdc $project_root/constraints/${hard_block}_sram.sdc
  }
}
set_propagated_clock [all_clocks]

# A driver partly without parasitics stops the session. Drivers without
# any are counted, since a net without loads has none.
if {$session eq "flat"} {
  read_parasitics
  report_parasitic_annotation > $output.annotation
  set handle [open $output.annotation]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    error "annotation report not read: $text"
  }
  if {$partial > 0} {
    error "$partial drivers are partly without parasitics"
  }
  puts "Drivers without parasitics: $unannotated, partly without: $partial"
}
if {[info exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "Reference pin of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
  }
}

# ============================================================================
# Port slacks
# ============================================================================

# A port without a constrained path reads INF.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return INF
  }
  return [format %.2f $value]
}

# Clock arrival at the pin that the port delays count from: the register
# that at_mean_arrival chose in the flat session, the decoder's clk pin in
# the view's.
set handle [open $output.tmp w]
if {$session eq "view"} {
  foreach clock {clk reg_clk} {
    set references($clock) u_decoder/$clock
  }
} else {
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    set references($clock) $pin
  }
}
foreach clock [lsort [array names references]] {
  set pin [get_pins $references($clock)]
  puts $handle [format "clock %-8s %10.2f %10.2f %s" $clock [get_property $pin arrival_max_rise] \
                  [get_property $pin arrival_min_rise] $references($clock)]
}

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set groups [dict create]
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  puts $handle [format "port  %-20s %-7s %10s %10s" $name $direction \
                  [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  dict lappend groups "[lindex [split $name _] 0] $direction" $port
}
close $handle
file rename -force $output.tmp $output

# Worst paths of each port group, for the record
set report $output.paths
file delete $report
dict for {key members} $groups {
  set side [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    report_checks $side $members -path_delay $delay -format full_clock_expanded -digits 2 >> $report
  }
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "Port slacks of [llength [get_ports *]] ports written in [expr {[clock seconds] - $start}] s"
