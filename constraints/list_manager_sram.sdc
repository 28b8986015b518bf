# ============================================================================
# list_manager_sram.sdc
# Derates for the list manager memories
# ============================================================================

# Both macros have a typical view only, so they take twice the cell derate.
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$memory]
}
