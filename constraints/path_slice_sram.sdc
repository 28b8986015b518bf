# ============================================================================
# path_slice_sram.sdc
# Derates for the path slice register files
# ============================================================================

# The register file has a typical view only, so it takes twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
