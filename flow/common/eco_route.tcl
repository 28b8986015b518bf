# ============================================================================
# eco_route.tcl
# Detailed route of the nets that an ECO changed
# ============================================================================

if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}

proc route_block {} {
  global build_dir route_end_iteration eco_to
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/${eco_to}_drc.rpt \
    -or_seed 42 \
    -drc_report_iter_step 5 \
    -verbose 1
  return [drt::detailed_route_num_drvs]
}

# If the router cannot settle around the old wires, every signal wire goes
# and the whole block is routed again. In the slice's first ECO, before the
# extraction moved to its own session, this partial route rose past 700,000
# violations.
proc finish_route {violations} {
  global build_dir eco_to
  set block [ord::get_db_block]
  if {$violations > 100} {
    puts "Partial route left $violations violations, routing every net again"
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "Nets routed again: $rerouted"
    route_block
  }
  check_antennas -report_file $build_dir/${eco_to}_antennas.rpt

  save_stage $eco_to
}

# A pin without an access point ends the session with status 75, its net
# added to the list that eco_stage.sh hands to the next session. Every such
# pin in the route's log is taken, since the router may name several before
# it stops: the list manager's first ECO pass of run 57 named two, and
# freeing only the first cost a retry of about 27 minutes. Any other error,
# or a pin that names no net, stops the stage.
proc request_retry {route_log result} {
  global build_dir eco_to
  set pin_names {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    if {$pin_name ni $pin_names} {
      lappend pin_names $pin_name
    }
  }
  if {$pin_names eq {}} {
    error $result
  }
  set channel [open $build_dir/${eco_to}_unrouted_nets.txt a]
  foreach pin_name $pin_names {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $channel
      error $result
    }
    set net_name [[$iterm getNet] getName]
    puts "No access point on $pin_name: its net $net_name is routed again from the snapshot"
    puts $channel $net_name
  }
  close $channel
  exit 75
}
