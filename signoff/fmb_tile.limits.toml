# Nkongsamba-FMB expansion tile: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# Functional clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the tile at 58% starting utilization, 1:2 (56.70 x 109.08 um)
[[goal]]
figure = "die_area_um2"
max = 6220
