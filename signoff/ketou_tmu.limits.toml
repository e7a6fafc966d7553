# Ketou-TMU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x32 = 2.0
thermal_sensor = 0.378

[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Outline around four slices at 56%, the spine and a 5 um channel, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 52800
