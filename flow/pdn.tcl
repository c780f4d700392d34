# Taps and power grid
source flow/common.tcl
load_design $::build_dir/2_3_macros.odb

# Taps by the PDK's rule
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 2 -halo_width_y 2

if {![hook pdn]} {
    error "flow/$::level/pdn.tcl is missing"
}
global_connect
pdngen

# Supply pins and grid checks
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save 2_4_pdn.odb
