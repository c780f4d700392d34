# Detailed routing
source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
load_design_corners $::build_dir/5_1_grt.odb {SS FF}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_layers

route_detailed 5_2_route
save 5_2_route.odb
