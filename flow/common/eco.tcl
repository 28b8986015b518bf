# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $::env(PROJECT_ROOT)/flow/common/repair.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl

# A second pass (ECO_FROM=5_3_eco ECO_TO=5_4_eco) starts from the first
# pass's routed database and its own extraction.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
load_stage $build_dir/$eco_from.odb 1

if {![info exists legalizer_options]} {
  set legalizer_options {}
}

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments $route_adjustment
set_wire_rc -clock -layer M5

# ============================================================================
# Port buffers
# ============================================================================

# Cells as routed, so that new and resized ones can be told apart
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Sign-off wants a buffer or an inverter between every port and the logic.
# An output port driven by another cell, such as a flop or a gate, or an
# input port that reaches one, gets a buffer next to its pin. This comes
# ahead of the global route, since the repair stops on nets made after the
# parasitics were read (EST-0104). The list manager places no port
# buffers, and hold repair puts delay cells on most of its inputs, which
# leaves few such ports.
proc buffer_cell_name {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  # An output port looks at its driver, an input port at every load.
  set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    if {$outward && ![$iterm isOutputSignal]} {
      continue
    }
    # A partition buffers its own ports. At the top, the list manager's
    # west pins face the die margin, where no row stands, and buffers for
    # them went 109 um east of their ports in a trial (run 43).
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![buffer_cell_name [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc buffer_port {block bterm master index} {
  set net  [$bterm getNet]
  set core [odb::dbNet_create $block "eco_port_net_$index"]
  $core setSigType SIGNAL
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core
  }
  set buffer [odb::dbInst_create $block $master "eco_port_buffer_$index"]
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$mterm getIoType] eq "INPUT"}]
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    # An output port is driven by the buffer, whose input takes the core
    # net. An input port drives the buffer, whose output takes the core net.
    if {$input == $outward} {
      $iterm connect $core
    } else {
      $iterm connect $net
    }
  }
  # Next to the pin, inside the core; the legalizer finds the site.
  set core_box [$block getCoreArea]
  set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer getName]
}
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffered {}
foreach bterm [$block getBTerms] {
  if {[port_needs_buffer $bterm]} {
    lappend port_buffered [$bterm getName]
    buffer_port $block $bterm $port_buffer_master [llength $port_buffered]
  }
}
puts "Port buffers added: [llength $port_buffered] [lrange $port_buffered 0 9]"

# ============================================================================
# Parasitics
# ============================================================================

# Nets that the repair touches are estimated from the global route, and
# every other net keeps its extracted parasitics, which are read after the
# estimate so that they replace it.
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
  $::env(PROJECT_ROOT)/flow/common/eco_extract.tcl >@ stdout 2>@ stderr

pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
read_spef -corner SS $build_dir/${eco_to}_start.spef
read_spef -corner FF $build_dir/${eco_to}_start.spef
reread_sdc_on_parasitics [list $build_dir/${eco_to}_start.spef]
if {[info exists port_clock_window]} {
  source $::env(PROJECT_ROOT)/flow/common/port_clocks.tcl
  report_port_clocks
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair
# ============================================================================

# Setup, then hold without giving setup back. The shift mode's scan paths
# were repaired before routing and are left as they are.
global_route -start_incremental

# Slew on the extracted wires
# The repair before routing worked on estimates, and the list manager's
# first sign-off run found 98 output pins over the slow corner's slew
# limit, most of them an INVx1 that drives 78 um of wire to a chan_data
# port. repair_design stops on the extracted parasitics (EST-0104), so the
# driver of each pin over the limit is sized up instead, to the largest
# cell of its family within four times its drive, and the check is read
# again.
proc slew_violators {} {
  set report [file join $::build_dir ${::eco_to}_slew.rpt]
  report_check_types -max_slew -violators > $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}
proc stronger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive fast suffix]} {
    return {}
  }
  set best {}
  set best_drive $drive
  foreach cell [get_lib_cells */${family}x*_${suffix}] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)f?_${suffix}\$" $name -> other]} {
      continue
    }
    if {[get_property $cell dont_use] || $other <= $best_drive || $other > 4 * $drive} {
      continue
    }
    set best $name
    set best_drive $other
  }
  return $best
}
proc upsize_slew_drivers {} {
  for {set round 1} {$round <= 3} {incr round} {
    set sized 0
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    dict for {name cell} $drivers {
      set master   [get_property $cell ref_name]
      set stronger [stronger_cell $master]
      if {$stronger ne {}} {
        replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
        incr sized
      } else {
        puts "No stronger cell for $name ($master)"
      }
    }
    puts "Slew round $round: [dict size $drivers] drivers, $sized sized up"
    if {$sized == 0} {
      break
    }
  }
}

# A pin swap keeps the cell and reconnects its nets, whose wires would then
# end on the wrong pins, so the ECO makes none. A level may add its own
# options (eco_setup_options).
if {![info exists eco_setup_options]} {
  set eco_setup_options {}
}
# Flat timing reads hold inside a partition up to 6 ps worse than the
# partition alone (run 44: -5.58 ps inside u_slice2 at FF), so the ECO,
# on extracted wires, repairs hold with at least 8 ps of margin.
set eco_hold_margin [expr {max($hold_margin, 8)}]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -skip_pin_swap {*}$eco_setup_options -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# The repair can leave a few endpoints short of hold for good (RSZ-0064):
# in the slice's run 51 chan_operand[81] stayed 18 ps short through both
# passes, behind a port buffer that drives two loads. The last pass puts
# delay cells in front of each such pin, one at a time, while its setup
# slack stays above the margin.
#
# A level may mend up to a hold target above zero (ECO_MEND_TARGET, in ps)
# on its last pass, each delay cell then the smallest that reaches it. The
# list manager's second pass of run 57 read +5.7 ps on two inputs under its
# 8 ps margin that the repair left, and sign-off read them at -0.6 ps.
set mend [expr {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND)}]
set mend_target [expr {[info exists ::env(ECO_MEND_TARGET)] ? $::env(ECO_MEND_TARGET) : 0.0}]
set mend_masters {HB4xp67_ASAP7_75t_R}
if {$mend_target > 0.0} {
  set mend_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
set mended 0
if {$mend} {
  set delay_master [lindex [get_lib_cells */[lindex $mend_masters 0]] 0]
  foreach pin [get_pins -hierarchical */D] {
    for {set count 0} {$count < 3} {incr count} {
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack eq "" || $hold_slack >= $mend_target} {
        break
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      set name [regsub -all {[^A-Za-z0-9_]} $inst _]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $delay_master -load_pins $pin \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
        -buffer_name eco_hold_${name}_$count -net_name eco_hold_net_${name}_$count
      foreach master [lrange $mend_masters 1 end] {
        if {[get_property $pin slack_min] >= $mend_target} {
          break
        }
        replace_cell [get_cells eco_hold_${name}_$count] [lindex [get_lib_cells */$master] 0]
      }
      incr mended
      puts [format "Delay cell before %s: hold %.2f ps, now %.2f ps, setup %.2f ps" \
        [get_full_name $pin] $hold_slack [get_property $pin slack_min] [get_property $pin slack_max]]
      if {[get_property $pin slack_max] < $setup_margin} {
        break
      }
    }
  }
  puts "Delay cells added before hold endpoints: $mended"
}

# Hold repair before routing sizes its delay cells on estimates, and in the
# slice's run 51 one lane input missed setup at sign-off by 0.9 ps through
# an HB4xp67 whose endpoint had 27 ps of hold to spare. The last pass gives
# each delay cell on a path under the setup margin the next faster delay
# cell, first the LVT twin of the same size, while the hold slack through
# it stays over the ECO's hold margin.
proc faster_delay_cells {master} {
  if {![regexp {^HB(\d)xp67_ASAP7_75t_([LR])$} $master -> size flavour]} {
    return {}
  }
  set names {}
  if {$flavour eq "R"} {
    lappend names HB${size}xp67_ASAP7_75t_L
  }
  for {set next [expr {$size - 1}]} {$next >= 1} {incr next -1} {
    lappend names HB${next}xp67_ASAP7_75t_R HB${next}xp67_ASAP7_75t_L
  }
  return $names
}
set faster 0
if {$mend} {
  # The paths are read in full before the first change, since a change
  # leaves the found paths invalid.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[faster_delay_cells [get_property [get_cells -of_objects $pin] ref_name]] ne {}} {
        lappend candidates [list $endpoint [get_full_name $pin]]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate endpoint_name pin_name
    set endpoint [get_pins $endpoint_name]
    set pin  [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set start_master [get_property $cell ref_name]
    set master $start_master
    foreach name [faster_delay_cells $start_master] {
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$name] 0]
      if {[get_property $pin slack_min] < $eco_hold_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      set master $name
    }
    if {$master ne $start_master} {
      incr faster
      puts [format "Delay cell %s: %s to %s, setup at %s now %.2f ps, hold through it %.2f ps" \
        [get_full_name $cell] $start_master $master $endpoint_name \
        [get_property $endpoint slack_max] [get_property $pin slack_min]]
    }
  }
  puts "Delay cells made faster on setup paths: $faster"
}
set_dont_use $delay_cells

# A level may size drivers from a slew below the kit's limit (eco_slew_limit,
# in ps). Sign-off's extraction read one pin of the top's run 66 at 322.1 ps
# against 320 ps, which the ECO had read within the limit.
if {[info exists eco_slew_limit]} {
  set_max_transition $eco_slew_limit [current_design]
}
upsize_slew_drivers

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells may move, so that the wires of every other
# cell stay valid. A threshold voltage swap keeps the cell where it is with
# its wires, since the kit's L, R and SL cells differ only in the implant
# layers. In the slice's second ECO pass of run 33, 14 of 22 changes were
# such swaps, and with their 44 nets routed again setup read 8 ps worse
# than before the pass.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set changed {}
set swapped {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_masters $name] &&
      [footprint [dict get $start_masters $name]] eq [footprint $master]} {
    if {[dict get $start_masters $name] ne $master} {
      lappend swapped $name
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
puts "Cells new or resized: [llength $changed], threshold voltage swaps: [llength $swapped]"

detailed_placement {*}$legalizer_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

# ============================================================================
# Routing
# ============================================================================

# With no new or resized cell the wires stand as they are. With no swap
# either, the routed database passes on unchanged. The estimate may keep
# some overflow, as the first global route of this stage may, and the
# detailed route settles it (run 43 stopped here on GRT-0116).
global_route -end_incremental -allow_congestion

# The last pass also routes again the nets that the previous route left
# with violations. The slice's detailed route of run 51 ended with two
# shorts and a spacing violation on the same four nets in every pass.
set drc_nets {}
if {$mend && [file exists $build_dir/${eco_from}_drc.rpt]} {
  set channel [open $build_dir/${eco_from}_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        # The report escapes brackets as the database names do.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [regsub -all {\\} $name {}]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $drc_nets} {
          lappend drc_nets $net
        }
      }
    }
  }
  close $channel
  puts "Nets with violations in the previous route: [llength $drc_nets]"
}

if {[llength $changed] == 0 && [llength $drc_nets] == 0} {
  file copy -force $build_dir/${eco_from}_drc.rpt $build_dir/${eco_to}_drc.rpt
  if {[llength $swapped] == 0} {
    file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
  } else {
    save_stage $eco_to
  }
  exit
}

# Only the nets on new and resized cells lose their wires.
set touched [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $drc_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"

# Snapshot for a retry
write_db $build_dir/${eco_to}_unrouted.odb

# The router can stop on a pin whose access points the old wires around it
# took (DRT-1231), on a net that the repair had not touched:
# u_list_manager/bits_data[54] in run 41, a crossbar flop's SE pin in run
# 43. The stopped router's wires stay in the session, so a retry in the same
# session began at the stopped route's 1,644 violations and kept them for
# all 64 passes (run 43). The pin's net is therefore listed, and the stage
# (eco_stage.sh) routes again from the snapshot in a new session, with the
# nets of every such pin unrouted as well.
utl::teeStringBegin
set failed [catch {route_block} result]
set route_log [utl::teeStringEnd]
if {$failed} {
  request_retry $route_log $result
}
finish_route $result

