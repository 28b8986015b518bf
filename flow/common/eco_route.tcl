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
#
# The router found access to every pin when it began (no pin without an
# access point in its pin access summary) and lost it on one in its second
# pass, after the first pass had ripped up wires round it. A net routed
# afresh from the snapshot never lost it again. In runs 52 and 57 all six
# such pins were scan inputs of u_mask_store's flops, found one retry at a
# time, so a pin inside a module also frees the nets on the same pin of
# every flop of that module. A pin of the level's own flat logic frees its
# own net alone.
proc sibling_nets {iterm} {
  set inst_name [[$iterm getInst] getName]
  set slash [string first / $inst_name]
  if {$slash < 0} {
    return [list [[$iterm getNet] getName]]
  }
  set prefix [string range $inst_name 0 $slash]
  set pin [[$iterm getMTerm] getName]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    set other [$inst findITerm $pin]
    if {$other eq "NULL" || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} {
      continue
    }
    lappend names [[$other getNet] getName]
  }
  return [lsort -unique $names]
}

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
  set net_names {}
  foreach pin_name $pin_names {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $result
    }
    set nets [sibling_nets $iterm]
    puts "No access point on $pin_name: its net [[$iterm getNet] getName] and [expr {[llength $nets] - 1}] more on the same pin of its module are routed again from the snapshot"
    lappend net_names {*}$nets
  }
  set channel [open $build_dir/${eco_to}_unrouted_nets.txt a]
  foreach net_name [lsort -unique $net_names] {
    puts $channel $net_name
  }
  close $channel
  exit 75
}
