# ============================================================================
# flat_timing.tcl
# Flat timing of the routed decoder, one mode and corner
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set out_dir      $::env(FLAT_OUT)
set file_pattern $::env(FLAT_FILES)
set fault        [expr {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT)}]
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set top          polar_decoder
set partitions   {path_slice list_manager}
set label        "$mode/$corner"
set reasons      {}
set values       {}

file mkdir $out_dir

proc finish {verdict} {
  global label reasons values out_dir
  set texts {}
  foreach {name text} {
    setup_slack    "setup %+.2f ps"
    setup_tns      "TNS %.2f ps"
    hold_slack     "hold %+.2f ps"
    hold_tns       "TNS %.2f ps"
    unconstrained  "unconstrained endpoints %d"
    unannotated    "unannotated nets %d"
    partial        "partly annotated %d"
    loops          "loops %d"
  } {
    if {[dict exists $values $name]} {
      lappend texts [format $text [dict get $values $name]]
    }
  }
  set line [string trimright "$verdict flat_timing $label [join $texts {, }]"]
  if {[llength $reasons]} {
    append line ": [join $reasons {; }]"
  }
  set handle [open $out_dir/result.txt w]
  puts $handle $line
  dict for {name value} $values {
    puts $handle "$name $value"
  }
  close $handle
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set start [clock milliseconds]
proc step {text} {
  global start
  puts [format "%s (%.0f s)" $text [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc figure {name value} {
  global values
  dict set values $name $value
}

proc stop {reason} {
  global reasons
  lappend reasons $reason
  finish FAIL
}

proc level_file {level suffix} {
  global file_pattern
  return [string map [list LEVEL $level] $file_pattern]$suffix
}

# ============================================================================
# Inputs
# ============================================================================

array set process {slow SS fast FF}
if {![info exists process($corner)]} {
  stop "corner $corner is not slow or fast"
}

# The top's port budgets count from the register at the mean arrival of
# the top's own registers, as its sign-off takes them. Read on the flat
# netlist, the mode SDC would take the mean over every register of the
# decoder (u_slice1/bank_operand[142] at FF in run 44), so the SDC read
# here names the register that the top's routed layout resolves.
if {![info exists ::env(FLAT_SDC_DIR)]} {
  stop "FLAT_SDC_DIR, the folder of the resolved top SDCs, is not set"
}
set sdc_files [list $::env(FLAT_SDC_DIR)/${top}_$mode.sdc]
foreach level $partitions {
  lappend sdc_files $project_root/constraints/${level}_sram.sdc
}

set inputs $sdc_files
foreach level [concat $top $partitions] {
  lappend inputs [level_file $level .v] [level_file $level .spef]
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend reasons "$path is missing"
  }
}
if {[llength $reasons]} {
  finish FAIL
}

# ============================================================================
# Libraries
# ============================================================================

# Macros of every partition, from the flow's level settings
set macro_masters_all {}
foreach level $partitions {
  namespace eval settings_$level [list source $project_root/flow/$level/settings.tcl]
  foreach master [set settings_${level}::macro_masters] {
    if {$master ni $macro_masters_all} {
      lappend macro_masters_all $master
    }
  }
}

# The same kit views as the flow. The partitions' own timing views are not
# read, so that their netlists take the place of the top's black boxes.
suppress_msg 1111 1212
foreach vt {L R} {
  foreach {family date suffix} {
    AO      211120 .lib.gz
    INVBUF  220122 .lib.gz
    OA      211120 .lib.gz
    SEQ     220123 .lib
    SIMPLE  211120 .lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_$process($corner)_nldm_${date}${suffix}
  }
}
foreach master $macro_masters_all {
  read_liberty $lib_dir/$master.lib
}

# ============================================================================
# Netlists
# ============================================================================

foreach level [concat $top $partitions] {
  read_verilog [level_file $level .v]
}
if {[catch {link_design $top} message]} {
  stop "link of $top failed: $message"
}

# Every partition copy must be the partition's netlist, never a black box
set copies {}
foreach level $partitions {
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    stop "no instance of $level in the top netlist"
  }
  foreach cell $found {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is a leaf cell, not the $level netlist"
    }
    lappend copies [list [get_full_name $cell] $level]
  }
}
set black_boxes 0
foreach cell [get_cells -hierarchical -quiet *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr black_boxes
  }
}
if {$black_boxes} {
  stop "$black_boxes instances have no Liberty cell"
}
step "Linked $top with [join [lmap copy $copies {join $copy :}] {, }]"

# ============================================================================
# Parasitics
# ============================================================================

# The fault leaves the last copy (u_list_manager) without parasitics
proc read_parasitics {} {
  global top copies fault
  read_spef [level_file $top .spef]
  set last [lindex $copies end 0]
  foreach copy $copies {
    lassign $copy instance level
    if {$fault && $instance eq $last} {
      puts "Fault: parasitics of $instance are not read"
      continue
    }
    read_spef -path $instance [level_file $level .spef]
  }
}

read_parasitics
step "Parasitics read"

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival of the built tree
set clock_tree_built 1
foreach path $sdc_files {
  if {[catch {read_sdc $path} message]} {
    stop "[file tail $path] failed: $message"
  }
}
set_propagated_clock [all_clocks]
step "Constraints read"

# set_load in the SDC is timed wrongly on parasitics read before it, so the
# parasitics are read again. Timing is updated first: read twice with no
# update between, the partitions' loads came out larger and setup read
# -392.98 ps in place of -32.52 ps.
worst_slack -max
read_parasitics
step "Parasitics read again"

# ============================================================================
# Reports
# ============================================================================

proc report_file {name} {
  global out_dir
  return $out_dir/$name.rpt
}

proc read_report {name} {
  set path [report_file $name]
  if {![file exists $path]} {
    stop "report $name was not written"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# A net without loads needs no parasitics, such as an open output
proc has_loads {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
  return [expr {$others + [llength [get_ports -quiet -of_objects $net]] > 0}]
}

# Annotation
report_parasitic_annotation -report_unannotated > [report_file annotation]
set unannotated 0
set listed 0
set partial -1
set section ""
foreach line [split [read_report annotation] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set expected $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
    incr listed
    if {[has_loads $pin]} {
      incr unannotated
    }
  } elseif {$section eq "partial" && [regexp {^  ?\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "annotation report: unparsed line '$line'"
  }
}
if {![info exists expected] || $partial < 0 || $listed != $expected} {
  stop "annotation report: driver counts missing or not matching the list"
}
figure unannotated $unannotated
figure partial $partial
if {$unannotated + $partial > 0} {
  lappend reasons "[expr {$unannotated + $partial}] driven nets lack parasitics"
}

step "Annotation checked"

# Unconstrained endpoints and loops
check_setup -verbose -unconstrained_endpoints -loops > [report_file check_setup]
set unconstrained 0
set loops 0
foreach line [split [read_report check_setup] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) combinational loops? in the design\.$} $line -> count]} {
    set loops $count
  } elseif {[regexp {^\S} $line]} {
    stop "check_setup report: unparsed line '$line'"
  }
}
figure unconstrained $unconstrained
figure loops $loops
if {$loops > 0} {
  lappend reasons "$loops combinational loops"
}

step "Setup checked"

# Slack and TNS
foreach {side check} {max setup min hold} {
  report_worst_slack -$side -digits 2 > [report_file ${check}_slack]
  report_tns -$side -digits 2 > [report_file ${check}_tns]
  set text [string trim [read_report ${check}_slack]]
  if {![regexp {^worst slack (?:max|min) (-?[0-9]+\.[0-9]+)$} $text -> slack]} {
    stop "$check worst slack unreadable: '$text'"
  }
  set text [string trim [read_report ${check}_tns]]
  if {![regexp {^tns (?:max|min) (-?[0-9]+\.[0-9]+)$} $text -> tns]} {
    stop "$check TNS unreadable: '$text'"
  }
  figure ${check}_slack $slack
  figure ${check}_tns $tns
  if {$slack < 0} {
    lappend reasons "$check slack negative"
  }

  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 > [report_file ${check}_paths]
}

finish [expr {[llength $reasons] ? "FAIL" : "PASS"}]
