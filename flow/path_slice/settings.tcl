# ============================================================================
# settings.tcl
# Path slice floorplan, pin and scan targets
# ============================================================================

set macro_masters        {fakeregfile_64x64}
set hard_blocks          {}

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization   0.52
set core_aspect          0.5
set core_margin          1.08
# Outline fixed at RTL freeze (specification, Floorplan); target_utilization
# and core_aspect size it only for comparison.
set die_size             {124.524 63.450}
set max_routing_layer    M6
set placement_density    0.56

# Macro row along the south edge, west to east. Each entry gives the
# instance pattern, the orientation and the gap to the next macro.
set macro_keepout        1.0
set macro_row {
  {g_bank?\[0?\]*/u_lo/*}   MY  11.88
  {g_bank?\[0?\]*/u_hi/*}   R0  0
  {u_partial_sums/*}        MY  11.88
  {g_bank?\[1?\]*/u_lo/*}   MY  11.88
  {g_bank?\[1?\]*/u_hi/*}   R0  0
}
set macro_orientations   {MY R0}
set channel_mouth_blockages {}

# The router stalled in runs 18, 21 and 22 under the north edge where the
# candidate pins end and the clk pin stands, on the cells of
# g_path[1].u_special_node/u_merge. Cells there are held to 40%. Holding
# the lane corner to 50% as well (run 28) moved the overflow to the middle
# of the block.
set partial_blockages {
  {0.54 0.72 0.66 1.00 40}
}

# Bands on M6 left to the top for the crossbar and list buses: one third
# of every strap period.
set m6_period            5.4
set m6_band_offset       2.7
set m6_band_width        1.8
set m6_strap_width       0.544

# Over the macro row the bands are left out, since the macros' data wires
# cross it on M6 (pdn stage).
set m6_bands_over_macros 0

# ============================================================================
# Pins
# ============================================================================

# Side, then the span along it as fractions of the edge, then port patterns.
# The lanes take the east end, which every copy turns to the die centre.
# Next to them stand the ports that come from the top or are broadcast,
# nearest the top's own area, and the rest face the list manager.
#
# The 512 lane pins stand evenly over the east 42% of the edge, one every
# 0.1 um, bit by bit across the four lanes and on M3 and M5 in turn. Packed
# by place_pins into 28 um they stalled the router (runs 26 and 30).
set pin_groups {
  north 0.58 1.00 {xbar_src_* xbar_dst_*}
  north 0.44 0.58 {cmd_* chan_* clk rst_n mbist_* scan_* test_mode}
  north 0.00 0.44 {cand_* surv_* bits_*}
}
set pin_even_patterns    {xbar_src_* xbar_dst_*}
set pin_spacing_tracks   2
set pin_layers_horizontal_edge {M3 M5}
set pin_layers_vertical_edge   {M4}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count     8
set scan_max_flops       450
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_excluded_cells  {}
set sync_first_stages    {}

# ============================================================================
# Routing
# ============================================================================

# The router takes its full 64 iterations. Stopped after twenty, runs 48
# and 51 kept four violations on M6 beside g_bank[1]'s macro pins.
