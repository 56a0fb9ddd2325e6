# Alderamin-LPM lookup pipe partition, 1.1 GHz speed grade of the final revision: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the estimate of 23,000 cells

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at 1.1 GHz: the specification's 2.0 and 1.0 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram_256x64 = 1.1
macro_mw.fakeram7_128x64 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the final revision's outline: the speed grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 13640
