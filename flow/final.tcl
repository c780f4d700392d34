# Fill and the final database, DEF and netlist
source flow/common.tcl
load_design $::build_dir/5_7_swap2.odb

# Plain fillers only: the PDK's decaps carry M1 that can break spacing to routed wires.
# Each Vt flavour has its own, which the placer matches to the implant beside a gap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies

save 6_final.odb
write_def $::build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::build_dir/6_final.v
