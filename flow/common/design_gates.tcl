# ============================================================================
# design_gates.tcl
# CI gates on a placed partition: constraints, macros, supplies
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl

set odb   [expr {[info exists ::env(GATES_ODB)] ? $::env(GATES_ODB) : "$build_dir/3_place.odb"}]
# A fault planted in memory (sdc, endpoint, macro or supply) shows that its
# gate fails. Nothing is written then.
set fault [expr {[info exists ::env(GATES_FAULT)] ? $::env(GATES_FAULT) : ""}]
set failed {}
set lines {}

proc gate {name ok detail} {
  global failed lines
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    lappend failed $name
  }
  lappend lines "$verdict $name $detail"
  puts "$verdict $name $detail"
}

read_libs
read_db $odb
set block [ord::get_db_block]

# ============================================================================
# Constraints that match nothing
# ============================================================================

sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
if {$fault eq "sdc"} {
  set_false_path -to [get_pins no_such_cell/D]
}
set sdc_log [sta::redirect_string_end]
puts $sdc_log
source $platform_dir/setRC.tcl

set empty {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend empty [string trim $line]
  }
}
gate sdc_objects [expr {[llength $empty] == 0}] "[llength $empty] empty matches [lrange $empty 0 3]"

# ============================================================================
# Unconstrained endpoints
# ============================================================================

if {$fault eq "endpoint"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      break
    }
  }
}
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_log [sta::redirect_string_end]
puts $setup_log
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
gate unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints"

sta::redirect_string_begin
check_setup -no_clock -verbose
set clock_log [sta::redirect_string_end]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $clock_log -> unclocked
gate clocked_registers [expr {$unclocked == 0}] "$unclocked registers without a clock"

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {$fault eq "macro" && [llength $macros] > 1} {
  set moved [lindex $macros 1]
  $moved setPlacementStatus PLACED
  $moved setLocation {*}[[lindex $macros 0] getLocation]
  $moved setPlacementStatus FIRM
}
set core [$block getCoreArea]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend illegal "[$inst getName] turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
gate legal_macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults $illegal"

# ============================================================================
# Supplies
# ============================================================================

if {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected [lrange $unconnected 0 3]"

foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  gate "power_grid $net_name" $ok [expr {$ok ? "connected" : $message}]
}

# ============================================================================
# Result
# ============================================================================

if {$fault eq ""} {
  set handle [open $build_dir/3_place_gates.txt w]
  puts $handle [join $lines "\n"]
  close $handle
}
if {[llength $failed] > 0} {
  puts "Design gates failed: $failed"
  exit 1
}
puts "Design gates passed"
