# ============================================================================
# reference_pins.tcl
# Port budget reference registers of the routed layout
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

set corner  $::env(REFERENCE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set routed  $::env(REFERENCE_DIR)
set start   [clock seconds]

# ============================================================================
# Routed layout at one corner
# ============================================================================

read_libs_one_corner $process
foreach hard_block $hard_blocks {
  read_liberty $build_root/$hard_block/views/${hard_block}_$corner.lib
}
read_db $routed/final.odb

# The mean arrival is taken when the SDC is read, so the parasitics must be
# in place before it.
read_spef $routed/final.spef

# ============================================================================
# Mode SDC as the flow reads it after the tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Chosen registers
# ============================================================================

# Every clock must resolve to exactly one register pin. A clock left ideal
# has no entry, and inline_sdc.py then stops on its call.
if {![array exists ::clock_arrival::chosen]} {
  error "the SDC chose no reference register"
}
set chosen [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict lappend chosen $clock $pin
}

set lines {}
foreach clock [lsort [dict keys $chosen]] {
  set pins [lsort -unique [dict get $chosen $clock]]
  if {[llength $pins] != 1} {
    error "$clock resolves to [llength $pins] registers: $pins"
  }
  lappend lines [list nearest $clock [lindex $pins 0]]
}

# The registers chosen at another corner, timed at this one
if {[info exists ::env(REFERENCE_RESOLVED)]} {
  set handle [open $::env(REFERENCE_RESOLVED)]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\w+) +(\S+) +\w+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +(\S+)$} $line -> kind clock name]} {
      error "unparsed line in $::env(REFERENCE_RESOLVED): $line"
    }
    if {$kind eq "nearest"} {
      lappend lines [list resolved $clock $name]
    }
  }
  close $handle
}

# Columns: kind, clock, corner, mean arrival, register arrival (midway
# between early and late), early to late spread, register clock pin. Times
# in ps.
set rows {}
foreach line $lines {
  lassign $line kind clock name
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "$name is not one pin of this layout"
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend rows [format "%-8s %-8s %-7s %9.2f %9.2f %9.2f %s" $kind $clock $corner \
                  [mean_clock_arrival $clock] [expr {($late + $early) / 2}] [expr {$late - $early}] $name]
}

set handle [open $::env(REFERENCE_OUT) w]
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
puts "References resolved in [expr {[clock seconds] - $start}] s"
