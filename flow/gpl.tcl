# Global placement, timing-driven, then the scan chains
source flow/common.tcl
source flow/scan_chains.tcl
load_design $::build_dir/2_5_scan.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable
relax_scan_enable

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::min_route_layer-$::max_route_layer
hook place

set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains
hook stitch
connect_supplies

# With the chains in, scan_in and scan_out must be constrained too.
check_constraints
save 3_1_gpl.odb
