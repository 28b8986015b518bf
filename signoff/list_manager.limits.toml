# List manager partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.8
fakeram7_256x32 = 1.5

# Outline fixed at RTL freeze (100.602 x 169.560 um)
[[goal]]
figure = "die_area_um2"
max = 17059
