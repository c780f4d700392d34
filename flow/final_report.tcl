# Routed figures at one corner
source flow/common.tcl
source flow/clock_procs.tcl
load_design $::build_dir/6_final.odb
# The parasitics come before the SDC, whose port budgets take the register nearest the mean
# arrival as they find it (flow/eco_procs.tcl, load_routed).
read_spef $::build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Cells and utilization
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Clock arrival at the registers, as the port budgets count it
# ::clock_arrival::measure is one of the sign-off command's SDC procedures (/opt/signoff/sdc.tcl),
# which the SDC reads.
lassign [::clock_arrival::measure clk] name arrivals means
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set clock_pins {}
dict for {pin corners} $arrivals {
    dict set clock_pins [get_full_name $pin] [get_full_name [$pin instance]]
}

# Registers on port paths, at either end
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[$path pin] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            dict set port_registers [dict get $clock_pins [get_full_name $pin]] 1
        }
    }
}

# Latency spread, port offset and slew
set latencies {}
set port_offset 0.0
set worst_slew 0.0
dict for {pin corners} $arrivals {
    set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend latencies $latency
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set port_offset [expr {max($port_offset, abs($latency - $mean))}]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}

# Figures
set report $::build_dir/6_report_$::corner.txt
set handle [open $report w]
puts $handle "corner $::corner"
puts $handle [format "cells %d\ncell_area_um2 %.1f\nutilization_pct %.1f" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts $handle "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts $handle [format "clock_registers %d" [llength $latencies]]
puts $handle [format "clock_insertion_mean_ps %.1f" $mean]
puts $handle [format "clock_latency_min_ps %.1f\nclock_latency_max_ps %.1f" \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
puts $handle [format "clock_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
puts $handle [format "port_registers %d\nport_register_offset_ps %.1f" [dict size $port_registers] $port_offset]
puts $handle [format "clock_pin_slew_max_ps %.1f" $worst_slew]

# Macro clock arrivals
# A tile's registers follow its pin by the tile's own insertion delay.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [lindex [dict values [macro_clock_arrival [$inst getName] clk]] 0]
    puts $handle [format "macro_clock_ps %s %.1f" [$inst getName] [expr {$arrival * 1e12}]]
}
close $handle

# Worst paths and violators
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
