# Path slice partition: limits from the specification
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
fakeregfile_64x64 = 1.2

# Outline fixed at RTL freeze (124.524 x 63.450 um)
[[goal]]
figure = "die_area_um2"
max = 7902
