# --------------------------------------------------------------
# rasterizer.limits.toml  specification limits of the top level
# --------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.2

[power]
workload = "test=virus"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "clk_smp"
modes = ["func", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "readout_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_record_cycles"
max = 64.5

[[goal]]
figure = "bench_record_cycles_n8"
max = 512.5

[[goal]]
figure = "bench_readout_cycles"
max = 8192

# Outline: two partition rows, the logic slot and 40 um channels
[[goal]]
figure = "die_area_um2"
max = 12600000
