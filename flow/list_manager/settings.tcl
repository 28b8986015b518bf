# ============================================================================
# settings.tcl
# List manager floorplan, pin and scan targets
# ============================================================================

set macro_masters        {fakeregfile_128x64 fakeram7_256x32}
set hard_blocks          {}

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization   0.54
set core_aspect          0.95
set core_margin          1.08
set max_routing_layer    M6
set placement_density    0.58

# Channel buffer pair at the west end beside the LLR input, the node list
# next to it with its pins toward the sorter.
set macro_keepout        1.0
set macro_row {
  {u_channel_buffer/u_macro0/*}  MY  11.88
  {u_channel_buffer/u_macro1/*}  R0  0
  {u_node_list/*}                MY  0
}
set macro_orientations   {MY R0}
set channel_mouth_blockages {}

set m6_period            5.4
set m6_band_offset       2.7
set m6_band_width        1.8

# ============================================================================
# Pins
# ============================================================================

# Slices 0 and 1 sit above, 2 and 3 below. Slice 0 and 2 face the west half
# of each edge and slice 1 and 3 the east half, so every path-indexed bus
# is split by slice. The crossbar selects go east, toward the crossbar.
# rst_n and mbist_start_req stand west beside the handshakes, because they
# reach the ready registers within the 25% input budget.
set pin_groups {
  west  0.00 1.00 {llr_* desc_* rst_n mbist_start_req}
  east  0.00 1.00 {dec_* csr_* xbar_sel*}
  north 0.00 0.55 {cand_data[0:321] surv_data[0:161] bits_data[0:63]
                   cand_valid[0:0] bits_valid[0:0] cmd_word* surv_valid
                   clk mbist_cmd* mbist_inject* mbist_fail* mbist_start_grant
                   mbist_start_refuse mbist_end scan_* test_mode}
  north 0.55 1.00 {cand_data[322:643] surv_data[162:323] bits_data[64:127]
                   cand_valid[1:1] bits_valid[1:1]}
  south 0.00 0.55 {cand_data[644:965] surv_data[324:485] bits_data[128:191]
                   cand_valid[2:2] bits_valid[2:2] chan_data*}
  south 0.55 1.00 {cand_data[966:1287] surv_data[486:647] bits_data[192:255]
                   cand_valid[3:3] bits_valid[3:3]}
}
set pin_layers_horizontal_edge {M3 M5}
set pin_spacing_tracks   2
set pin_layers_vertical_edge   {M4}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count     20
set scan_max_flops       450
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_excluded_cells  {}
set sync_first_stages    {}
