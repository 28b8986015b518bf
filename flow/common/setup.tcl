# ============================================================================
# setup.tcl
# Kit views, corners and database loading
# ============================================================================

set project_root  $::env(PROJECT_ROOT)
set level         $::env(LEVEL)
set build_dir     $::env(BUILD_DIR)
set build_root    [file dirname $build_dir]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set_thread_count $::env(THREADS)
source $project_root/flow/$level/settings.tcl

# ============================================================================
# Libraries
# ============================================================================

set vt_flavours   {L R}
set lib_families  {
  AO      211120 .lib.gz
  INVBUF  220122 .lib.gz
  OA      211120 .lib.gz
  SEQ     220123 .lib
  SIMPLE  211120 .lib.gz
}

proc kit_liberty {process} {
  global lib_dir vt_flavours lib_families
  set files {}
  foreach vt $vt_flavours {
    foreach {family date suffix} $lib_families {
      lappend files $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${date}${suffix}
    }
  }
  return $files
}

# Macros and hardened blocks come from the level settings.
set extra_lefs {}
set extra_libs_ss {}
set extra_libs_ff {}
# The macros have one typical view. OpenSTA keeps the first library of a
# name, so the fast corner reads a run-time copy under another name.
set view_dir $build_root/flow/views
file mkdir $view_dir
foreach master $macro_masters {
  lappend extra_lefs $lef_dir/$master.lef
  lappend extra_libs_ss $lib_dir/$master.lib
  set copy $view_dir/${master}_FF.lib
  set handle [open $lib_dir/$master.lib]
  set text [read $handle]
  close $handle
  regsub {library\s*\(\s*(\w+)\s*\)} $text {library(\1_FF)} text
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  lappend extra_libs_ff $copy
}
# A hardened block's view serves the maximum delays, and its minimum view,
# whose outputs carry their earliest paths, the minimum delays.
set block_libs_ss {}
set block_libs_ff {}
foreach block $hard_blocks {
  lappend extra_lefs $build_root/$block/views/$block.lef
  lappend block_libs_ss $build_root/$block/views/${block}_slow
  lappend block_libs_ff $build_root/$block/views/${block}_fast
}

proc read_lefs {} {
  global lef_dir extra_lefs vt_flavours
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_libs {} {
  global extra_libs_ss extra_libs_ff block_libs_ss block_libs_ff platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The fast RVT SIMPLE view is a newer release with arcs that the slow one
  # lacks.
  suppress_message STA 1111
  define_corners SS FF
  foreach lib [concat [kit_liberty SS] $extra_libs_ss] {
    read_liberty -corner SS $lib
  }
  foreach view $block_libs_ss {
    read_liberty -corner SS -max $view.lib
    read_liberty -corner SS -min ${view}_min.lib
  }
  foreach lib [concat [kit_liberty FF] $extra_libs_ff] {
    read_liberty -corner FF $lib
  }
  foreach view $block_libs_ff {
    read_liberty -corner FF -max $view.lib
    read_liberty -corner FF -min ${view}_min.lib
  }
}

# ============================================================================
# Loading
# ============================================================================

# Timing views are written one corner a session, with the typical macro view
# at every corner.
proc read_libs_one_corner {process} {
  global platform_dir macro_masters lib_dir hard_blocks project_root
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners $process
  foreach lib [kit_liberty $process] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc load_netlist {netlist} {
  global platform_dir level
  read_lefs
  read_libs
  read_verilog $netlist
  link_design $level
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
}

# From the clock tree on, port budgets count from the built tree's mean
# arrival and clocks are propagated.
proc load_stage {odb {tree_built 0}} {
  global platform_dir
  read_libs
  read_db $odb
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_padding
}

# ============================================================================
# Placement padding and routing adjustments
# ============================================================================

# Hold repair puts its delay cells beside their loads: in the slice's first
# routing 116 HB4xp67 stood in one 9 x 10 um square under its port edge,
# where ten router iterations left 65 violations. One site on each side of
# every delay cell gives their pins room. A level may also pad every cell on
# its right (cell_padding_right, in sites) for the router's pin access; the
# global placer then counts the same padding.
if {![info exists cell_padding_right]} {
  set cell_padding_right 0
}
proc set_padding {} {
  global cell_padding_right
  if {$cell_padding_right > 0} {
    set_placement_padding -global -right $cell_padding_right
  }
  set delay_masters {}
  foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {
    lappend delay_masters [get_name $cell]
  }
  set_placement_padding -masters $delay_masters -left 1 -right 1
}

# Global routing capacity held back on each layer: 0.25, unless the level
# lists its own as layer and fraction pairs (layer_adjustments). The routing
# stages start from route_adjustment, which a level may lower, while the
# placer keeps 0.25.
if {![info exists layer_adjustments]} {
  set layer_adjustments {}
}
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
proc set_layer_adjustments {{base 0.25}} {
  global max_routing_layer layer_adjustments
  set_global_routing_layer_adjustment M2-$max_routing_layer $base
  foreach {layer fraction} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $fraction
  }
}

# Cells added by repair take their supplies from the rules that the grid
# stage stored in the database.
proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}

# ============================================================================
# Dont-use cells
# ============================================================================

# Same list as synthesis, so that repair never brings back a flop without a
# scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ============================================================================
# Port patterns
# ============================================================================

# A pattern is a glob on a signal port's name, or NAME[LO:HI] for a bit
# range of a bus.
proc match_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus low high]} {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name_bus bit]
            && $name_bus eq $bus && $bit >= $low && $bit <= $high} {
          lappend names $name
          break
        }
      } elseif {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
