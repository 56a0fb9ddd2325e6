# Alderamin-LPM lookup pipe partition, low-power revision of the final revision: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the estimate of 23,000 cells

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the final revision's outline: the low-power revision is a drop-in
[[goal]]
figure = "die_area_um2"
max = 13640

# at least 10% below the final revision's 41.1 mW a partition (runs/signoff.csv at release 1.4),
# on the same workload, mode, corner and SRAM power
[[goal]]
figure = "power_mw"
max = 37.0
