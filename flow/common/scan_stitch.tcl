# ============================================================================
# scan_stitch.tcl
# Scan chains ordered by placed location
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "No scan_tie_low net: the scan swap has not run"
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set domains {}
foreach iterm [$tie_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    set inst  [$iterm getInst]
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
      error "[$inst getName] is clocked by '$clocks', not by exactly one clock"
    }
    dict lappend domains [lindex $clocks 0] $inst
  }
}
set flop_total 0
dict for {clock flops} $domains {
  incr flop_total [llength $flops]
}
if {$flop_total == 0} {
  error "No scan flops found"
}

# ============================================================================
# Chains per clock
# ============================================================================

# Chains are shared out by flop count, at least one for every clock. A
# level may fix the order of its clocks and the number of its first chain.
if {![info exists scan_chain_first]} {
  set scan_chain_first 0
}
if {![info exists scan_clock_order]} {
  set scan_clock_order {}
}
set clock_names {}
foreach clock [concat $scan_clock_order [lsort [dict keys $domains]]] {
  if {[dict exists $domains $clock] && $clock ni $clock_names} {
    lappend clock_names $clock
  }
}
set chain_counts {}
foreach clock $clock_names {
  set count [llength [dict get $domains $clock]]
  set share [expr {max(1, int(round(double($count) * $scan_chain_count / $flop_total)))}]
  dict set chain_counts $clock $share
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] > $scan_chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chain_counts] 0]
  dict incr chain_counts $largest -1
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < $scan_chain_count} {
  set largest [lindex $clock_names 0]
  foreach clock $clock_names {
    if {double([llength [dict get $domains $clock]]) / [dict get $chain_counts $clock]
        > double([llength [dict get $domains $largest]]) / [dict get $chain_counts $largest]} {
      set largest $clock
    }
  }
  dict incr chain_counts $largest
}

# ============================================================================
# Order by location
# ============================================================================

# A serpentine over horizontal strips, one pair of strips a chain, cut into
# equal runs. Each chain is then a compact band of the core.
proc serpentine {flops strips core} {
  set y_low  [$core yMin]
  set height [expr {double([$core dy]) / $strips}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int(($y - $y_low) / $height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

proc is_sync_first_stage {inst} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
set chain_index $scan_chain_first
foreach clock $clock_names {
  set count  [dict get $chain_counts $clock]
  set flops  [serpentine [dict get $domains $clock] [expr {2 * $count}] $core]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  # Too few chains is a fault of the plan, not of the stitch: the chains
  # are built anyway and the floorplan check fails on their length.
  if {$length > $scan_max_flops} {
    utl::warn FLW 1 "Clock $clock needs $length flops a chain, more than $scan_max_flops"
  }
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage: the last such
    # flop trades places with the nearest earlier one that is not.
    set last [expr {[llength $chain] - 1}]
    if {[is_sync_first_stage [lindex $chain $last]]} {
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![is_sync_first_stage [lindex $chain $k]]} {
          set swap [lindex $chain $k]
          lset chain $k [lindex $chain $last]
          lset chain $last $swap
          break
        }
      }
      if {[is_sync_first_stage [lindex $chain $last]]} {
        error "Chain $chain_index has only synchronizer first stages"
      }
    }
    lappend chains [list $chain_index $clock $chain]
    incr chain_index
  }
}

# ============================================================================
# Stitch
# ============================================================================

set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach entry $chains {
  lassign $entry index clock chain
  set in_term  [$block findBTerm "$scan_in_port\[$index\]"]
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "Scan ports for chain $index are missing"
  }
  set previous [$in_term getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $enable_net
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      $qn connect $previous
    }
  }

  # The RTL ties the scan output low. Its tie cell goes, and the port joins
  # the last flop's output.
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers_only 1
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        set drivers_only 0
      }
    }
    if {$drivers_only} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
}

# The tie cell is left without loads once every flop is stitched.
if {[llength [$tie_net getITerms]] > 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] scan pins are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# ============================================================================
# Chain list
# ============================================================================

set handle [open $build_dir/scan_chains.txt w]
puts $handle "# scan_chains.txt"
puts $handle "# Generated by flow/common/scan_stitch.tcl from 3_1_global_place.odb"
puts $handle "# SDFH has only QN: every flop inverts, so a chain of n flops inverts n times."
puts $handle "# chain INDEX clock CLOCK in PORT out PORT flops N inversions N, then one flop a line"
foreach entry $chains {
  lassign $entry index clock chain
  set count [llength $chain]
  puts $handle "chain $index clock $clock in $scan_in_port\[$index\] out $scan_out_port\[$index\] flops $count inversions $count"
  foreach inst $chain {
    puts $handle "  [$inst getName]"
  }
}
close $handle

foreach entry $chains {
  lassign $entry index clock chain
  puts [format "Chain %d on %s: %d flops" $index $clock [llength $chain]]
}

save_stage 3_2_scan_stitch
