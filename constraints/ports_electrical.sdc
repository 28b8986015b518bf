# ============================================================================
# ports_electrical.sdc
# Port drivers and loads
# ============================================================================

# Port drivers
# Timing views are written with SDC_FOR_VIEWS=1, which leaves the drivers out,
# because write_timing_model folds the clock port's driver into every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port loads
set_load 4 [all_outputs]
