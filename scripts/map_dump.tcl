# ============================================================================
# map_dump.tcl
# Macros, collars and MBIST fail paths of one database
# ============================================================================

set odb $::env(MAP_ODB)
if {![file exists $odb]} {
  puts "MAP error $odb is missing"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Buffers, inverters and flops pass a fail bit on, any other cell ends the
# trace.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return flop
  }
  return other
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Back from a net to the first flop inside a collar
proc trace_to_collar {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return unresolved
    }
    set inst [$driver getInst]
    set name [$inst getName]
    switch [cell_kind $inst] {
      buffer -
      inverter {
        set net [[$inst findITerm A] getNet]
      }
      flop {
        if {[regexp {^(.*/u_collar)/} $name -> collar]} {
          return $collar
        }
        set net [[$inst findITerm D] getNet]
      }
      default {
        return unresolved
      }
    }
  }
  return unresolved
}

# Forward from a net to the sequencer's fail register
proc trace_to_sequencer {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set kind [cell_kind $inst]
      if {$kind eq "flop" && [regexp {u_mbist_sequencer/fail\[([0-9]+)\]} $name -> bit]} {
        return $bit
      }
      if {$kind eq "buffer" || $kind eq "inverter"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return unresolved
}

# Back from a block's scan input, or on from its scan output, through
# buffers to a port of the level
proc trace_to_port {net direction} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [string map {\\ {}} [$bterm getName]]
    }
    set next NULL
    if {$direction eq "in"} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [cell_kind [$driver getInst]] eq "buffer"} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      set buffers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [cell_kind [$iterm getInst]] eq "buffer"} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] == 1} {
        set next [[[lindex $buffers 0] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return unresolved
}

# ============================================================================
# Die and blocks
# ============================================================================

puts "MAP die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

set collar_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*/u_collar)/} [$inst getName] -> collar]} {
    dict incr collar_cells $collar
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  puts "MAP block [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"

  # A wrapper holds its macro as u_macro and its collar as u_collar
  if {[regexp {^(.*)/u_macro$} [$inst getName] -> wrapper]} {
    set collar $wrapper/u_collar
    set count 0
    if {[dict exists $collar_cells $collar]} {
      set count [dict get $collar_cells $collar]
    }
    puts "MAP collar [$inst getName] $collar $count"
  }

  # A hardened partition's fail outputs, each to its sequencer bit, and its
  # scan ports, each to a port of the top
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^mbist_fail\[([0-9]+)\]$} $pin -> local]} {
      puts "MAP topbit [$inst getName] $local [trace_to_sequencer [$iterm getNet]]"
    }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction local]} {
      puts "MAP scanport [$inst getName] $direction $local [trace_to_port [$iterm getNet] $direction]"
    }
  }
}

# ============================================================================
# Fail outputs of a partition
# ============================================================================

foreach bterm [$block getBTerms] {
  if {[regexp {^mbist_fail\[([0-9]+)\]$} [$bterm getName] -> local]} {
    puts "MAP failbit $local [trace_to_collar [$bterm getNet]]"
  }
}
