# ============================================================================
# port_clocks.tcl
# Port register clock arrivals held near the mean arrival of the tree
# ============================================================================

# Sign-off's clocks check holds each register at a port near the mean clock
# arrival of all the level's registers, hard blocks left out ('signoff help
# timing'), and the SDC's port budgets count from that mean
# (at_mean_arrival). The latencies here are those of the SDC helper that
# at_mean_arrival uses (::clock_arrival::latencies): each register clock
# pin's latency midway between early and late, read at the slow corner,
# where the tree spreads widest. Sourced by a level that sets
# port_clock_window (in ps).

set port_clocks_corner SS

# Clock pins of the registers that a data input reaches, and of those that
# start a path to an output with an output delay, under the level's SDC.
proc port_register_clock_pins {} {
  set names [dict create]
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        set pin [[$end target_clk_path] pin]
        dict set names [get_full_name $pin] 1
        set ::port_clocks_pin([get_full_name $pin]) $pin
      }
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set names [get_full_name $pin] 1
      set ::port_clocks_pin([get_full_name $pin]) $pin
    }
  }
  if {![dict size $names]} {
    error "port_clocks: no register at a port is timed"
  }
  return [dict keys $names]
}

# {clock {register clock pin name: latency in ps at the slow corner}}
proc register_clock_latencies {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set key {}
      foreach corner [dict keys $corners] {
        if {$corner eq $::port_clocks_corner} {
          set key $corner
        }
      }
      if {$key eq {}} {
        error "port_clocks: no latency at corner $::port_clocks_corner for [get_full_name $pin] (corners [dict keys $corners])"
      }
      dict set found $clock [get_full_name $pin] [expr {[dict get $corners $key] * 1e12}]
    }
  }
  return $found
}

# {clock mean} and the offsets of the port registers from it:
# {clock {mean ps, {offset ps, pin name} ...}}
proc port_clock_offsets {port_pins} {
  set result [dict create]
  dict for {clock pins} [register_clock_latencies] {
    set total 0.0
    dict for {name latency} $pins {
      set total [expr {$total + $latency}]
    }
    set mean [expr {$total / [dict size $pins]}]
    set offsets {}
    foreach name $port_pins {
      if {[dict exists $pins $name]} {
        lappend offsets [list [expr {[dict get $pins $name] - $mean}] $name]
      }
    }
    if {[llength $offsets]} {
      dict set result $clock [list $mean $offsets]
    }
  }
  return $result
}

# One line a clock: mean, worst port register, and how many lie beyond the
# window; also written to a file when one is named.
proc report_port_clocks {{file ""}} {
  set lines {}
  dict for {clock entry} [port_clock_offsets [port_register_clock_pins]] {
    lassign $entry mean offsets
    set worst [lindex [lsort -real -decreasing -index 0 [lmap item $offsets {
      list [expr {abs([lindex $item 0])}] [lindex $item 1] [lindex $item 0]
    }]] 0]
    set early 0
    set late 0
    foreach item $offsets {
      if {[lindex $item 0] < -$::port_clock_window} {
        incr early
      } elseif {[lindex $item 0] > $::port_clock_window} {
        incr late
      }
    }
    lappend lines [format "Port clocks %s at %s: mean arrival %.1f ps, %d port registers, worst %s at %+.1f ps, %d early and %d late beyond %.0f ps" \
      $clock $::port_clocks_corner $mean [llength $offsets] [lindex $worst 1] [lindex $worst 2] $early $late $::port_clock_window]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
}

# A clock buffer between a net and some of its loads, at x and y in
# database units; the caller legalizes it. The database is edited
# directly, as the partition input buffers are (repair.tcl): the resizer's
# insert_buffer stopped with EST-0104 (inconsistent parasitics state) on
# the top's global route estimate after the stage's repair rounds.
proc insert_clock_buffer {block net iterms x y name} {
  if {$net eq "NULL"} {
    error "port_clocks: no clock net in the database for $name"
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $branch setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each round gives the port registers of a clock net that arrive more than
# the window ahead of the mean one more clock buffer, placed among them.
# Late ones are counted and left: moving them onto the input net of their
# leaf buffer loaded that net so much that, on a trial of the slice's tree
# at a 3 ps window, the latest port register went from +15.6 to +133.1 ps.
# Placement mode re-estimates on placement; the global_routing mode routes
# each round's nets incrementally and re-estimates on the global route.
proc balance_port_clocks {window mode {rounds 12}} {
  set block  [ord::get_db_block]
  set prefix [string index $mode 0]
  set port_pins [port_register_clock_pins]
  for {set round 1} {$round <= $rounds} {incr round} {
    set early [dict create]
    set late  0
    dict for {clock entry} [port_clock_offsets $port_pins] {
      lassign $entry mean offsets
      set least 1e9
      set most -1e9
      foreach item $offsets {
        lassign $item offset name
        set least [expr {min($least, $offset)}]
        set most  [expr {max($most, $offset)}]
        set net [get_full_name [get_nets -of_objects $::port_clocks_pin($name)]]
        if {$offset < -$window} {
          dict lappend early $net $name
        } elseif {$offset > $window} {
          incr late
        }
      }
      puts [format "Port clocks round %d, %s: mean arrival %.1f ps, %d port registers from %+.1f to %+.1f ps" \
        $round $clock $mean [llength $offsets] $least $most]
    }
    puts [format "Port clocks round %d: %d clock nets with early port registers, %d late port registers" \
      $round [dict size $early] $late]
    if {[dict size $early] == 0} {
      return
    }
    if {$mode eq "global_routing"} {
      global_route -start_incremental
    }
    set index 0
    dict for {net names} $early {
      set iterms {}
      set x 0
      set y 0
      foreach name $names {
        set pin  $::port_clocks_pin($name)
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$inst getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set count [llength $iterms]
      insert_clock_buffer $block [$block findNet $net] $iterms \
        [expr {$x / $count}] [expr {$y / $count}] clkbuf_port_${prefix}${round}_$index
      incr index
    }
    puts "Port clocks round $round: $index buffers"
    if {$mode eq "global_routing"} {
      detailed_placement {*}$::legalizer_options
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  puts "Port clocks: $rounds rounds used"
}
