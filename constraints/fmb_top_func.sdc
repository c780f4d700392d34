# Engine top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl
source constraints/fmb_top_reference.tcl

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Port drive and load
if {!([info exists ::abstract_views] && $::abstract_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Scratchpad streams, south edge
set outside [port_reference clk]
set stream_inputs [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] out_ready}]
set stream_outputs [get_ports {act_ready wgt_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max 355 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 355 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset, scan and status, west edge
# West ports get the streams' budget, as rst_n and the status outputs are registered at the edge.
set west_inputs [get_ports {rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*] stat_busy stat_error}]
set_input_delay {*}$outside -max 355 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 355 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# With scan_en low no register uses scan_in, but the PDK's scan flop still checks setup on SI,
# over up to 530 um of wire from the west edge. That setup is left to the shift SDC, and hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
