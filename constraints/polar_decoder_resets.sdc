# ============================================================================
# polar_decoder_resets.sdc
# Reset pins of both domains
# ============================================================================

# rst_n and reg_rst_n are asserted asynchronously. In functional use they reach
# only the clears of the reset synchronizers. In test mode the bypass passes
# them to the synchronous resets of both domains, and test patterns hold them
# inactive through capture (Firth-SCL Integration Notes, section 8.1). Either
# way they are bounded like a crossing, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
