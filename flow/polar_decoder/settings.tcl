# ============================================================================
# settings.tcl
# Decoder top floorplan, pin and scan targets
# ============================================================================

set macro_masters        {}
set hard_blocks          {path_slice list_manager}

# ============================================================================
# Floorplan
# ============================================================================

# Two slices above and two below a spine that holds the list manager in its
# west half and the top's own logic in its east half. Each entry gives the
# instance, its place in the grid and its orientation, chosen so that every
# slice's port edge faces the spine and every lane group meets at the die
# centre.
set block_placement {
  u_slice0        upper_west  MX
  u_slice1        upper_east  R180
  u_slice2        lower_west  R0
  u_slice3        lower_east  MY
  u_list_manager  spine_west  R0
}
set die_margin           5.4
set block_channel        11.88
set block_keepout        1.0
set max_routing_layer    M7
set placement_density    0.60
set broadcast_repeater   BUFx8_ASAP7_75t_R

# The list manager's channel and descriptor pins face the west ports across
# the 5.4 um die margin. With the margin closed, placement's port buffers
# went east of the list manager, so 192 nets crossed it twice, and the
# first five global route iterations of run 36 left 51,565 overflows. The
# margin beside the list manager now holds open rows, where those buffers
# stand between the ports and the pins.
set port_buffers         1

# Share of the die taken by the top's own cells, measured rather than
# targeted: the outline follows the partitions.
set target_utilization   0.0

# ============================================================================
# Power
# ============================================================================

# Bumps stand on a 40 um grid per rail, VSS offset by 20 um in x and y from
# VDD: VSS at 19.2 + 40i um and VDD at 39.2 + 40i um in both directions.
set bump_pitch           40.0
set bump_vdd_offset      20.0
set bump_vss_offset      40.0

# ============================================================================
# Pins
# ============================================================================

# The data ports face the spine, whose span the list manager's height
# sets at about the middle half of the die. The register, test and clock
# pins stand over the channel between the upper slices.
set pin_groups {
  west  0.27 0.73 {llr_* desc_*}
  east  0.27 0.73 {dec_*}
  north 0.38 0.62 {clk rst_n reg_* test_mode scan_*}
}
set pin_layers_horizontal_edge {M5}
set pin_spacing_tracks   2
set pin_layers_vertical_edge   {M4}

# ============================================================================
# Clock tree
# ============================================================================

# The output buffer's port registers spread along the east edge. In run 44
# their leaves drove long wires, 37 clock pins there read 82.8 ps of slew
# at TT against 60 ps, and 7 port registers stood 56.3 ps from the mean
# arrival against 55.6 ps. Leaf clusters of at most 20 um keep every leaf
# wire short. Bounded in diameter alone, the tree builder chose 30 sinks a
# leaf, whose BUFx8 left 122 ps of slew at SS on those clock pins.
set cts_cluster_diameter 20
set cts_cluster_size     12

# The tree builder drove the lower slices' clock pins from one buffer in the
# spine over 197 um of wire, and the upper ones from delay buffers 127 to
# 137 um away, so those pins read 120 to 276 ps of slew at SS on the global
# route of run 54. Clock wires are cut into lengths of at most 30 um, which
# left those pins at 56 to 97 ps (run 56; 64 to 149 ps at 50 um in run 55).
set cts_max_wire_length  30

# Sign-off holds each register at a port within 5% of the period (55.6 ps)
# of the mean clock arrival of all the top's registers. The output
# buffer's registers hang on small leaves near the east edge and come out
# of the tree builder ahead of that mean. The clock tree and global route
# stages bring every port register that arrives more than 15 ps ahead of
# the mean at the slow corner to within 15 ps of it, on their own estimates
# (port_clocks.tcl); the routed tree can differ from them, and the ECO and
# finish stages only report the offsets.
set port_clock_window    15

# ============================================================================
# Scan
# ============================================================================

# Chains 52 to 58 on clk and 59 on reg_clk, in this order.
set scan_chain_count     8
set scan_chain_first     52
set scan_clock_order     {clk reg_clk}
set scan_max_flops       450
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_excluded_cells  {u_reset_*/* u_reg_reset_*/*}
set sync_first_stages    {*u_done_sync/capture* *u_request_sync/capture*}

# ============================================================================
# Placement
# ============================================================================

# The global placer leaves a few cells in the channels kept free of the
# top's cells, up to 45 um from a legal site, so the legalizer searches
# further than its default of 500 sites and 100 rows.
set legalizer_options    {-max_displacement {1500 300}}

# ============================================================================
# Routing
# ============================================================================

# At 0.25 held back on every layer, the global route needed 18 extra
# iterations to clear its overflow, and they sent the clock net of both
# upper slices round the die margins (488 um of guides for about 150 um,
# 462 ps at the slice's clock pin, -306 ps of hold, run 39). At 0.10 it
# needed 9, every partition clock net stayed under 160 um, and setup read
# -6.5 ps and hold -71.8 ps before repair on the same tree (run 40's).
set route_adjustment     0.10

# Partition inputs whose slope a list manager pin sets get a buffer of
# their own when they read over 170 ps on the global route (run 63: 142
# over 170 ps, 55 over the 200 ps limit; with the buffers 1 and 0).
set block_input_slew     170
set block_input_buffer   BUFx4f_ASAP7_75t_R

# The ECO's rebuffering stops on nets whose global route reaches only some
# of their pins (RSZ-0074, u_output_buffer/_1252_ in run 41), as in the list
# manager, so its setup repair sizes and swaps cells without buffering.
set eco_setup_options    {-skip_buffering}

# The ECO sizes up the driver of every pin over 300 ps, 20 ps inside the
# kit's 320 ps, for the difference between its extraction and sign-off's.
set eco_slew_limit       300
