# Decoder top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Data interfaces at 900 MHz
[[timing.port]]
name = ["llr_*", "desc_*", "dec_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# Register port against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test and other ports at speed
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_codeword_cycles"
max = 4500

[[goal]]
figure = "bench_mbist_cycles"
max = 8000

# Outline fixed at RTL freeze (271.728 x 331.020 um)
[[goal]]
figure = "die_area_um2"
max = 89948
