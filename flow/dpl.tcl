# Detailed placement
source flow/common.tcl
load_design $::build_dir/3_2_resize.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable
relax_scan_enable

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
connect_supplies
save 3_3_place.odb
