# Electrical repair and setup repair after global placement
source flow/common.tcl
load_design $::build_dir/3_1_gpl.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable
relax_scan_enable
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::min_route_layer-$::max_route_layer
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

set max_utilization [repair_utilization]

report_worst_slack -max
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $max_utilization
report_worst_slack -max

# Legalize, then repair again
# Global placement can leave buffers over a macro, where the timer sees them on the straight line.
# Legalizing moved such buffers up to 75 um at the top, so setup is repaired once more on the
# legal placement. Only what this second repair changes is left for the dpl stage.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $max_utilization
report_worst_slack -max
report_tns
connect_supplies
save 3_2_resize.odb
