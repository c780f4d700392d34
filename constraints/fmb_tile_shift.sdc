# Expansion tile, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held at no value: it switches between the last shift edge and a capture edge and back,
# so its path into every scan flop's SE pin and every clock gate's test enable is timed against
# the port budget below, setup at SS and hold at FF. Both the shift and the functional inputs of
# the scan flops are timed at this mode's period.

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# Left out for the timing views, as in the functional mode.
if {!([info exists ::abstract_views] && $::abstract_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, 60% of the period to the top as in the functional mode
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max 6000 $outputs
set_output_delay {*}$outside -min 0 $outputs
