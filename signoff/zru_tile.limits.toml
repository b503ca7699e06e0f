# Potosi-ZRU tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                      # planned cells of one tile

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail; the top has the other 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz, rounded down to the picosecond
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the starting utilization of 58%: 3,961 um2 of cells at the
# floorplan over 0.58 make a core of 6,829 um2, and the 0.54 um margin with
# rounding to whole rows and sites brings the die to at most 7,050 um2
[[goal]]
figure = "die_area_um2"
max = 7050
