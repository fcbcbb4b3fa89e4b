# Rodezite-SGE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.8

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Router link to the tile router
[[timing.port]]
name = "router_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Weight-gradient link to the abutting weight-update unit
[[timing.port]]
name = "wgrad_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_nnz_per_kcycle"
min = 7900

# Outline: four slices at their largest outline (127.99 x 108.0 um) across,
# 4.05 um plain channels, and the 1.6:1 ratio give 532.1 x 332.6 um.
[[goal]]
figure = "die_area_um2"
max = 177000
