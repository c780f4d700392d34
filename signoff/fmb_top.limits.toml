# Nkongsamba-FMB top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 15,000 cells; the ceiling is twice that
cells = 30000

[limits]
# 3% static drop per rail, shared as 1% in the tile and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power, estimates
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_256x32 = 0.8 }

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

# Scratchpad streams on the south edge
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Sustained workload: at least 95% of peak expansion MACs per cycle
[[goal]]
figure = "bench_mac_utilization_pct"
min = 95.0

# Outline at RTL freeze: the top's own logic and SRAMs at 54% starting utilization around the eight tiles
[[goal]]
figure = "die_area_um2"
max = 80000
