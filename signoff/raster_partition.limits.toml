# --------------------------------------------------------------
# raster_partition.limits.toml  specification limits of the raster partition
# --------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 0.4

[power]
workload = "test=virus"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "clk_smp"
modes = ["func", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 1.5]

# Outline: 53% utilization of cells and banks, about 2:1
[[goal]]
figure = "die_area_um2"
min = 2410000
max = 2490000
