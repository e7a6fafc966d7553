# Ketou-TMU slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 1.5

# Outline at the starting utilization of 56%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9760
