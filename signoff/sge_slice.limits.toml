# Rodezite-SGE slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.7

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.2
fakeregfile_128x64 = 1.8

# Outline at the specification's 62% utilization, within one point either
# way: 8,124 um2 of routed cells and macros over a core 105.84 um tall (392
# rows, set by the requester's macro column) with a 1.08 um margin gives
# 13,391 um2 at 63% and 13,823 um2 at 61%.
[[goal]]
figure = "die_area_um2"
min = 13391
max = 13823
