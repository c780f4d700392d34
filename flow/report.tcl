# Placed timing at one corner, setup at SS and hold at FF
source flow/common.tcl
load_design $::build_dir/3_3_place.odb
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

set report $::build_dir/3_4_report_$::corner.txt
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set handle [open $report w]
puts $handle "corner $::corner"
puts $handle [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
    $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
if {$::corner eq "FF"} {
    puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
    puts $handle "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
} else {
    puts $handle "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $handle "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
}
close $handle

if {$::corner eq "FF"} {
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
} else {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
}

# Global routing trial for congestion, with the ASAP7 platform's derating of every layer
if {$::corner eq "SS"} {
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_route_layer-$::max_route_layer
    set_global_routing_layer_adjustment $::min_route_layer-$::max_route_layer 0.25
    sta::redirect_string_begin
    global_route -verbose -allow_congestion
    set routing [sta::redirect_string_end]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> usage horizontal vertical overflow]} {
        puts $routing
        error "no congestion figures from the global routing trial"
    }
    set handle [open $report a]
    puts $handle "\nrouting_usage_pct $usage\nrouting_overflow $overflow"
    set table [string range $routing [string first "Final congestion report" $routing] end]
    puts $handle [string range $table 0 [expr {[string first "\n" $table [string first "\nTotal" $table]+1] - 1}]]
    close $handle
}
