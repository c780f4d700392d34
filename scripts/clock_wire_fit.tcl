# Clock wire capacitance of the top's tree-stage estimate, fitted to a routed build
# Run from the repository root: DB=4_1_cts.odb REPORT=clock_report/6_final_SS.txt openroad -exit -no_init -no_splash scripts/clock_wire_fit.tcl

foreach name {DB REPORT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name must name a readable file"
    }
}

# Routed mean of the top's registers at SS, from the clock report of the same build
set handle [open $::env(REPORT)]
set report [read $handle]
close $handle
if {![regexp {corner SS\n} $report] || ![regexp -line {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+$} $report -> routed]} {
    error "$::env(REPORT) is no clock report at SS with a line of the top's registers"
}

source flow/common.tcl
source flow/clock_procs.tcl
load_design $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The resistance stays the trunk's extracted value. Only the capacitance is fitted, by the
# secant method, since the mean rises steadily with it.
lassign [clock_wire_rc] resistance
proc estimated_mean {capacitance} {
    global resistance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
    return [mean_clock_arrival clk]
}

set low 0.128
set high 0.160
set low_miss [expr {[estimated_mean $low] - $routed}]
set high_miss [expr {[estimated_mean $high] - $routed}]
puts [format "routed mean %.1f ps; estimate %+.1f ps at %.4f fF/um, %+.1f ps at %.4f fF/um" \
    $routed $low_miss $low $high_miss $high]
for {set step 1} {$step <= 8} {incr step} {
    if {$high_miss == $low_miss} {
        error "the estimate does not change with the clock wire capacitance"
    }
    set next [expr {$high - $high_miss * ($high - $low) / ($high_miss - $low_miss)}]
    set low $high
    set low_miss $high_miss
    set high $next
    set high_miss [expr {[estimated_mean $high] - $routed}]
    puts [format "step %d: %.4f fF/um, estimate %+.2f ps" $step $high $high_miss]
    if {abs($high_miss) < 0.1} {
        puts [format "fit: %.4f kohm and %.4f fF per um" $resistance $high]
        exit 0
    }
}
error "no fit within 0.1 ps after eight steps"
