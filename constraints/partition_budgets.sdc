# ============================================================================
# partition_budgets.sdc
# Port budgets shared by the partitions
# ============================================================================

# Delays outside the partition, as fractions of the clk period
# Each carries 20 ps of setup margin, and -10 ps on the minimum stands for the
# worse hold that flat timing reads across a partition edge. An input keeps
# 35% of the period inside, since its hold repair against the -10 ps minimum
# needs about 40 to 70 ps at FF, which costs up to 150 ps at SS.
set input_max   [expr {0.65 * $clk_period + 20}]
set output_max  [expr {0.55 * $clk_period + 20}]
set lane_max    [expr {0.40 * $clk_period + 20}]
set hold_min    -10
