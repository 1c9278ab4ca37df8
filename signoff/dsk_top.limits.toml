# Top: eight lane partitions, shared logic and 24 SRAMs.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the estimated 28,000 in the top

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail (SRAM centre at 4.8 W/mm2)

[routing]
top_layer = "M7"               # the top routes to M7

[power]
macro_mw = { fakeram_256x64 = 6.0 }   # 6 mW per SRAM for the drop analysis

# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["lclk_hi*"]
modes = ["func_hi", "func_lo"]
period_ns = 0.714              # 1.40 GHz, one per partition
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = ["lclk_lo*"]
modes = ["func_hi", "func_lo"]
period_ns = 1.428              # 700 MHz, one per partition
uncertainty_ns = [0.008, 0.0429]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func_hi", "func_lo"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.0286]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func_hi", "func_lo"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0               # 100 MHz, scan shift and capture
uncertainty_ns = [0.008, 0.30]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.0215]   # any other clock: the tightest of the above

# Interfaces, referenced to the clock pin
[[timing.port]]
name = ["phy_*"]               # PHY sample bus, south: valid from 464 ps after the edge to 400 ps after the next
modes = ["func_hi", "func_lo"]
input_ns = [0.400, 0.464]
against = "pin"

[[timing.port]]
name = ["cu_*", "dq_*", "st_*"]   # code update (south), data and status (north): 250 ps outside, each way
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
against = "pin"

[[timing.port]]
name = ["ring_*"]              # register ring: 2.0 ns each way
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"

# Throughput: a 16-offset sweep at a 256-cycle dwell in 4096 x 152 / slices lane cycles
[[goal]]
figure = "sweep_slice_cycles"
value = "bench_sweep_cycles * bench_monitor_slices"
max = 622592

# Controller read latency at full deskew
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 6

# Outline at RTL freeze: the row of partitions at their 62% outline, plain channels and the SRAM
# centre as placed
[[goal]]
figure = "die_area_um2"
max = 173500

# Power recovery from release 1.2: power over the bench's sustained traffic at TT, the eight
# partitions and the SRAMs included, at most 495 mW, against release 1.1's 529 mW
[[goal]]
figure = "power_mw"
max = 495
