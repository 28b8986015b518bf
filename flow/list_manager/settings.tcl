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
set core_aspect          1.70
set core_margin          1.08
# Outline fixed at RTL freeze (specification, Floorplan); target_utilization
# and core_aspect size it only for comparison.
set die_size             {100.602 169.560}
set max_routing_layer    M6
set placement_density    0.62

# The first detailed route left 33,069 violations after its first pass and
# was still at 25,859 halfway through the second. One site of padding on
# every cell's right (which the global placer counts too, hence the higher
# density target) gives the router room for pin access. Holding back 0.45
# of M2 and 0.35 of M3 as well left 183 overflowing gcells.
set cell_padding_right   1

# The routing stages hold back 0.20 of each layer instead of 0.25. The
# south edge's pins over the macros leave them past the node list's pin
# edge, and run 68's first global route at 0.25 ended with all of its 55
# overflows in that corner (M3 and M5, x 30 to 61 um, y 0 to 10 um, at
# most 3 a gcell) after 63 extra iterations, where run 62's had cleared.
# The placer's trial route keeps 0.25.
set route_adjustment     0.20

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

# The south edge's pins over the macros and the node list's own pins leave
# through the channel east of the node list (x 38 to 62 um, y up to
# 12 um). Run 68 held 161 of its 195 overflowing gcells there after its
# second repair round, and all 55 of its first route at 0.25, so the
# channel's corner takes at most 40% cells.
set partial_blockages {
  {0.375 0.0 0.620 0.065 40}
}

set m6_period            5.4
set m6_band_offset       2.7
set m6_band_width        1.8
# The top's drop at the list manager reads 0.6 to 0.7% with 0.288 or
# 0.544 um supply pins, and with 0.544 um its global route of run 47 ended
# at 39 overflows and -101 ps, so its pins stay at 0.288 um.
set m6_strap_width       0.288

# ============================================================================
# Pins
# ============================================================================

# Slice 0 sits above and slice 2 below, each facing one long edge. Slices 1
# and 3 sit east of the die centre, so their buses leave the east edge and
# cross the top's own area, which routes on every layer, rather than the
# channels. The broadcast command and channel buses, the crossbar selects
# and the decoded bits for the output buffer stand between them.
# rst_n and mbist_start_req stand west beside the handshakes, because they
# reach the ready registers within the 35% of the period that an input
# keeps inside.
set pin_groups {
  west  0.00 1.00 {llr_* desc_* rst_n mbist_start_req}
  north 0.00 0.80 {cand_data[0:321] surv_data[0:161] bits_data[0:63]
                   cand_valid[0:0] bits_valid[0:0]}
  north 0.80 1.00 {clk csr_* mbist_cmd* mbist_inject* mbist_fail* mbist_start_grant
                   mbist_start_refuse mbist_end}
  south 0.00 0.80 {cand_data[644:965] surv_data[324:485] bits_data[128:191]
                   cand_valid[2:2] bits_valid[2:2]}
  south 0.80 1.00 {scan_* test_mode}
  east  0.64 1.00 {cand_data[322:643] surv_data[162:323] bits_data[64:127]
                   cand_valid[1:1] bits_valid[1:1]}
  east  0.36 0.64 {cmd_word* chan_data* surv_valid xbar_sel* dec_*}
  east  0.00 0.36 {cand_data[966:1287] surv_data[486:647] bits_data[192:255]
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

# ============================================================================
# Ports
# ============================================================================

# With a buffer on each of its 2,748 ports, the list manager's global route
# was still in maze routing after 70 minutes on its repaired cells, where
# run 24 without them finished. Its ports stay unbuffered until that is
# solved.
set port_buffers         0

# The ECO's setup repair stopped on RSZ-0074 in run 35, when rebuffering
# found a global route to 1 of the 3 pins of a net in u_survivor, so the
# list manager's ECO resizes and swaps cells but buffers no net for setup.
set eco_setup_options    {-skip_buffering}
