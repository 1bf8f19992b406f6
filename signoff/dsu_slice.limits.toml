# Heather-DSU slice partition: limits from the specification

kind = "block"
kit = "asap7"

# Planned 27,000 cells; the ceiling is twice that
cells = 54000

# 3% at 1.25 times power-virus power is 2.4% at virus power, shared as
# 0.4% inside the slice and 2.0% from the bumps down to the slice pins
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, counted as accessed every cycle
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: a 1.3:1 rectangle at 54% starting utilization
# (128.448 x 166.320 um, 21,363 um2), identical for all four copies
[[goal]]
figure = "die_area_um2"
max = 21400
