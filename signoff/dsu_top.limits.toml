# Heather-DSU top level: limits from the specification

kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own; the ceiling is twice that
cells = 32000

# 3% at 1.25 times power-virus power is 2.4% at virus power, shared as
# 0.4% inside the slice and 2.0% from the bumps down to the slice pins
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, counted as accessed every cycle
[power]
macro_mw.fakeram_256x128 = 4.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# AHB fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Shader pipe, adjacent
[[timing.port]]
name = "req_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rsp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L2 port, far side of the core
[[timing.port]]
name = "l2_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AHB, half of its 2 ns period
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Latency of a load to a resident expanded tile, without contention
[[goal]]
figure = "bench_load_latency_cycles"
max = 11

# Loads and full-row stores to resident tiles of one slice, one per cycle
[[goal]]
figure = "bench_resident_rate_pct"
min = 100

# Unit outline at RTL freeze: four slice outlines, the spine and channels of
# at most 12 um (336.906 x 339.120 um, 114,252 um2)
[[goal]]
figure = "die_area_um2"
max = 114300
