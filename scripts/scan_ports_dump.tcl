# ============================================================================
# scan_ports_dump.tcl
# Scan port and scan enable cones of one database
# ============================================================================

if {[catch {read_db $::env(SCAN_ODB)} message]} {
  puts "SCAN error $message"
  exit 1
}

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return -
  }
  return [plain [$net getName]]
}

# Buffers, inverters and delay cells are walked through, the checker
# judges every other cell.
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Breadth first from the start nets through buffers, inverters and delay
# cells, forward over the loads or back over the drivers. Every pin met is
# written with the net it sits on and the net across its cell. The SE net
# of a scan flop and the scan enable of a partition met forward are kept.
proc walk {start kind} {
  global enables
  set forward [expr {$kind eq "load"}]
  set across  [expr {$forward ? "Y" : "A"}]
  set queue   $start
  set seen    [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name  [net_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != $forward} {
        puts "SCAN $kind $name port - [plain [$bterm getName]] -"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set other  -
      if {[passes $inst]} {
        set far   [pin_net $inst $across]
        set other [net_name $far]
        if {$far ne "NULL"} {
          lappend queue $far
        }
      }
      puts "SCAN $kind $name [plain [$inst getName]] $master $pin $other"
      if {$forward && [regexp {^SDF[HL]} $master] && $pin eq "SI"} {
        dict set enables $inst SE
      }
      if {$forward && [[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[} $pin]} {
        dict set enables $inst scan_en
      }
    }
  }
}

# ============================================================================
# Scan ports
# ============================================================================

# Every port the scan_in* and scan_out* globs of the top's constraints take
# is written, so that the checker sees any stray match.
set inputs  {}
set outputs {}
set enables [dict create]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set direction [$bterm getIoType]
  set net       [$bterm getNet]
  puts "SCAN port $name $direction [net_name $net]"
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^scan_in\[[0-9]+\]$} $name] && $direction eq "INPUT"} {
    lappend inputs $net
  }
  if {[regexp {^scan_out\[[0-9]+\]$} $name] && $direction eq "OUTPUT"} {
    lappend outputs $net
  }
}
walk $inputs load

# ============================================================================
# Scan enables
# ============================================================================

set sources {}
dict for {inst pin} $enables {
  set net [pin_net $inst $pin]
  puts "SCAN enable [plain [$inst getName]] $pin [net_name $net]"
  if {$net ne "NULL"} {
    lappend sources $net
  }
}
walk $sources driver

# ============================================================================
# Scan outputs
# ============================================================================

walk $outputs source

puts "SCAN end [plain [$block getName]]"
