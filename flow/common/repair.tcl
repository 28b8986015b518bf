# ============================================================================
# repair.tcl
# Timing repair across the modes after the clock tree
# ============================================================================

# Margins in ps, unless the level sets its own. The hold margin covers the
# few ps that flat timing reads worse than the block alone.
if {![info exists setup_margin]} {
  set setup_margin 10
}
if {![info exists hold_margin]} {
  set hold_margin 3
}

# Hold is repaired in the func mode, then in the shift mode, whose scan
# paths the func mode holds off by case analysis, then setup once more in
# the func mode. Each mode's SDC sets the same clocks, cases and delays, so
# reading the next one replaces them. The shift mode's 10 ns period would
# let its hold repair delay functional paths without a setup check, so its
# hold checks at the flops' D pins are set aside for that pass alone. The
# func hold pass may cost setup slack, which the last setup pass wins back
# without removing the hold buffers.
#
# The dont-use list bars every *xp* cell and so the HB delay cells, which
# hold repair takes here: one HB4xp67 holds about as much as three BUFx2 in
# 1.4 times the area of one.
proc repair_modes {} {
  global setup_margin hold_margin
  set func_sdc  $::env(SDC_FILE)
  set shift_sdc [string map {_func.sdc _shift.sdc} $func_sdc]
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set data_pins [get_pins -hierarchical */D]
  set_false_path -hold -to $data_pins
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_path_exceptions -hold -to $data_pins
  set_dont_use $delay_cells
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal -verbose
}


# A later round in the func mode alone, once legalization has moved the
# cells of the first: setup, hold, and setup again without removing the
# hold buffers.
proc repair_again {} {
  global setup_margin hold_margin
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
  set_dont_use $delay_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal -verbose
}


# A partition input driven straight from another partition's pin over a
# short net keeps the driving partition's slope, which the resizer can
# neither size nor split: on run 63's global route 55 slice inputs read
# over their 200 ps limit, every one a surv_data bit of u_slice0 or
# u_slice2 from a list manager pin a few um away, and repair_design left
# them (297 slew violations found, 50 buffers, the 55 unchanged). Each
# input over the level's limit whose net a block drives gets a buffer of
# its own, 1.5 um from its pin into the channel, so that the slope at the
# pin is the buffer's. The caller holds the global route open
# (-start_incremental) and legalizes after.
proc buffer_block_inputs {limit master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set offset [expr {round(1.5 * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set from_block 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
          set from_block 1
        }
      }
      if {!$from_block} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      # The pin's edge faces the channel: below a block's centre line the
      # buffer goes down, above it up.
      set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? $y - $offset : $y + $offset}]
      set buffer [odb::dbInst_create $block $master "block_input_buffer_$added"]
      set branch [odb::dbNet_create $block "block_input_net_$added"]
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "Block inputs over [format %.0f $limit] ps buffered: $added"
  return $added
}
