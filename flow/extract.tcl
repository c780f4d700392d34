# Parasitics of a routed database by OpenRCX
# Extraction drops the router's patches from the database in memory, so this session never
# saves it.
source flow/common.tcl
set name $::env(EXTRACT)
load_design $::build_dir/$name.odb

# The PDK has one rule set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/$name.spef
