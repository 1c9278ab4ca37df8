# Lane partition: one hardened database, placed eight times in the top.
kind = "block"
kit = "asap7"
cells = 76000                  # ceiling: twice the estimated 38,000 per partition

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # partitions use M1 to M6
top_supply_layer = "M6"

# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["lclk_hi*"]
modes = ["func_hi", "func_lo"]
period_ns = 0.714              # 1.40 GHz
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = ["lclk_lo*"]
modes = ["func_hi", "func_lo"]
period_ns = 1.428              # 700 MHz
uncertainty_ns = [0.008, 0.0429]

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

# Outline at RTL freeze: 62% utilization of the routed cells (8,049 um2) in a 3:2 core with its margins
[[goal]]
figure = "die_area_um2"
max = 13500

# Power recovery from release 1.2: power over the bench's sustained traffic at TT, at most 31.5 mW,
# 13% below release 1.1's 36.2 mW
[[goal]]
figure = "power_mw"
max = 31.5
