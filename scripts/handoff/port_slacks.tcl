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

# The port budgets count from the reference registers that the SDC names.
# The view has no registers, so its session reads a copy without them and
# counts from the decoder's clock pins. The partitions' macro derates are
# read beside the top's SDC, as inside the partitions' views.
source $::env(PROJECT_ROOT)/scripts/handoff/sdc_references.tcl
set references [sdc_references $sdc_file]
if {$session eq "view"} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set sdc_file $output.sdc
  set handle [open $sdc_file w]
  puts -nonewline $handle [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text ""]
  close $handle
}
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
  # The timing must be updated between the two reads. Without it the
  # partitions' nets came out with larger loads, and the list manager's
  # worst setup read -392.98 ps instead of -32.52 ps.
  worst_slack -max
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
dict for {clock pin} $references {
  puts "Reference pin of $clock: $pin"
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

# Clock arrival at the pin that the port delays count from: the SDC's
# register in the flat session, the decoder's clock pin in the view's.
# OpenROAD crashes on an arrival property asked before the first timing
# update, so the worst slack is found first.
worst_slack -max
set handle [open $output.tmp w]
foreach clock [lsort [dict keys $references]] {
  set name [expr {$session eq "view" ? "u_decoder/$clock" : [dict get $references $clock]}]
  set pin [get_pins $name]
  puts $handle [format "clock %-8s %10.2f %10.2f %s" $clock [get_property $pin arrival_max_rise] \
                  [get_property $pin arrival_min_rise] $name]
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
