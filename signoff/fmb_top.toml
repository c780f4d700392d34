include = ["signoff/fmb_top.limits.toml", "signoff/fmb_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

# Every other port is timed like the streams, against the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz: the streams' share of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/fmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmb_top_shift.sdc"]

# SRAMs, with the project's own models: the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The hardened tile, from its own layout
[[macro]]
name = "fmb_tile"
lef = "build/tile/abstract/fmb_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/abstract/fmb_tile_SS.lib", typical = "build/tile/abstract/fmb_tile_TT.lib", fast = "build/tile/abstract/fmb_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# scan_in reaches only the scan flops' SI pins, which no flop takes while scan_en is low
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in feeds only SI pins, and with scan_en held low no scan flop takes its SI (scripts/check_scan_ports.tcl proves the structure on each level); the shift mode times it"

[power]
mode = "func"
