# ============================================================================
# parasitics.tcl
# Port budgets on the extracted clock tree
# ============================================================================

# The SDC takes its port budgets from the register nearest the tree's mean
# clock arrival (at_mean_arrival), chosen when the SDC is read. load_stage
# reads it before any wire is known, so the ECO passes and the finish stage
# read it again once the extracted parasitics are in, as sign-off does
# ('signoff help timing'), and then the SPEF again, since a load set after
# the SPEF is timed wrongly until it is read once more. In run 75 the list
# manager's finish stage, on the reference register chosen without wires
# (cand_data_q[739]), read +7.6 ps of hold at the FF corner, and sign-off,
# whose fast-corner session chose u_core/u_candidates/addend_plus[24],
# read -0.038 ps on the same input. Sign-off chooses at each corner in a
# session of its own and this flow over both corners at once, so the two
# can still name different registers near the mean.
proc reread_sdc_on_parasitics {spef_files} {
  set before [expr {[array exists ::clock_arrival::chosen] ? [array names ::clock_arrival::chosen] : {}}]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach spef $spef_files {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  # The choice is kept by clock and register name: a name not seen on the
  # first reading is a new reference.
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "Port budget reference [expr {$key in $before ? {first reading} : {on parasitics}}]: $key"
    }
  }
}
