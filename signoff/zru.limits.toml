# Potosi-ZRU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 16000                      # planned top-level cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; the tile has the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry the SoC grid

[power.macro_mw]
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.4

# Core and register-ring clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz, rounded down to the picosecond
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Every clock in scan shift runs at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register ring on the south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Rasterizer inputs and outputs toward the farther L2 path
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput, as a share of the peak of eight times the lane count per cycle
[[goal]]
figure = "bench_throughput_pct"
min = 95

# Outline at the starting utilization of 53% for top logic: the eight tiles
# (56,010 um2), the ten RAMs (2,434 um2), the keep-out (225 um2) and the
# top's 3,857 um2 of cells at the floorplan over 0.53 (7,277 um2) make a core
# of 65,946 um2, and the 0.54 um margin brings the die to 66,600 um2
[[goal]]
figure = "die_area_um2"
max = 66600
