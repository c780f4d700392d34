# Flat timing of fmb_top with every tile's own netlist and parasitics, one corner and mode a session
# Run as: CORNER=SS|FF MODE=func|shift sta -no_init -no_splash -exit scripts/flat_timing.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set pdk_liberty [setting LIBERTY_DIR build/liberty]
set top_netlist [setting TOP_NETLIST build/top/6_final.v]
set tile_netlist [setting TILE_NETLIST build/tile/6_final.v]
set top_spef [setting TOP_SPEF build/top/6_final.spef]
set tile_spef [setting TILE_SPEF build/tile/6_final.spef]
set sdc constraints/fmb_top_$mode.sdc
set report [setting REPORT build/flat/flat_${mode}_$corner.txt]
set side [dict get {SS max FF min} $corner]
set tiles 8

sta::set_thread_count [setting THREADS 2]
sta::suppress_msg 1212

proc fail {message} {
    puts "flat_timing $::mode $::corner FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing $path" }
}

# Run a command and fail on any warning or error it prints
proc quiet {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    if {$failed || [regexp -line {^(Warning|Error)|not found} $output]} {
        puts $output
        fail "$what: [expr {$failed ? $message : [lindex [split [string trim $output] \n] 0]}]"
    }
}

# Liberty of one corner: LVT and SLVT cells, and the SRAMs' typical view
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        lappend libraries $pdk_liberty/asap7sc7p5t_[format $group $vt $corner].lib
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $platform/lib/NLDM/$sram.lib
}
foreach path [concat $libraries $tile_netlist $top_netlist $top_spef $tile_spef $sdc] {
    need $path
}
foreach lib $libraries {
    read_liberty $lib
}

# Both levels, linked flat
quiet "reading $tile_netlist" { read_verilog $tile_netlist }
quiet "reading $top_netlist" { read_verilog $top_netlist }
quiet "linking fmb_top" { link_design fmb_top }
for {set index 0} {$index < $tiles} {incr index} {
    set instance [get_cells -quiet u_tile$index]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fmb_tile"} {
        fail "no instance u_tile$index of fmb_tile"
    }
    if {![llength [get_cells -quiet u_tile$index/*]]} {
        fail "u_tile$index is empty or unlinked"
    }
}
set black_boxes {}
foreach cell [get_cells -hierarchical -quiet *] {
    if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
        lappend black_boxes [get_full_name $cell]
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no Liberty cell: [lrange $black_boxes 0 4]"
}

# Parasitics, the top's and each tile's under its instance
quiet "reading $top_spef" { read_spef $top_spef }
for {set index 0} {$index < $tiles} {incr index} {
    quiet "reading $tile_spef" { read_spef -path u_tile$index $tile_spef }
}

# Mode constraints and propagated clocks
if {[setting CLOCK_TREE 1]} {
    set ::clock_tree_built 1
}
set ::tile_instances {}
for {set index 0} {$index < $tiles} {incr index} {
    lappend ::tile_instances u_tile$index
}
set ::tile_instances [setting REFERENCE_TILES $::tile_instances]
quiet "reading $sdc" { read_sdc $sdc }

# In mode shift scan_en is free, as the shift SDC leaves it, so that its paths into every scan
# flop's SE pin and every clock gate's test enable are timed. A shift SDC that held it would leave
# them untimed, which fails below.
if {$mode eq "shift"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
    if {![llength $gates] || ![llength $flops]} {
        fail "no clock gates or scan flops found for mode shift"
    }
    set enable_pins [get_pins -of_objects [concat $flops $gates] -filter "lib_pin_name == SE"]
}

# Port budgets' reference
# The SDC takes the top register nearest the top's own mean as the stream budgets' reference,
# because the tiles are named in ::tile_instances. Its arrival must lie at that mean, and the
# means of both levels' registers are reported beside it.
proc mean_register_arrival {pattern exclude} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] == $exclude} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} {
        fail "no register clock pins to measure"
    }
    return [list [expr {$total / $count}] $count]
}
set reference_limit 5.0
lassign [mean_register_arrival u_tile* 1] top_mean top_count
lassign [mean_register_arrival u_tile* 0] tile_mean tile_count
set reference_pin "the ideal clock"
set reference_arrival $top_mean
set reference_mean $top_mean
if {[setting CLOCK_TREE 1]} {
    if {![info exists ::port_reference_arrival]} {
        fail "the SDC set no reference register for the port budgets"
    }
    lassign $::port_reference_arrival reference_pin reference_arrival reference_mean
}
# In mode func the mean is measured here again, over the same registers as the SDC's
if {$mode eq "func"} {
    set reference_mean $top_mean
}
set offset [expr {$reference_arrival - $reference_mean}]

# Every driver with a load needs parasitics, in full
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.\n(.*?)Found (\d+) partially unannotated drivers.\n(.*)} $annotation -> drivers partial loads]} {
    puts $annotation
    fail "no parasitic annotation figure"
}
set problems {}
set unannotated 0
foreach name [split [string trim $drivers] \n] {
    set pin [get_pins -quiet [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}
if {$unannotated} {
    lappend problems "$unannotated drivers have no parasitics"
}
if {$partial} {
    lappend problems "$partial drivers have parasitics that miss some of their loads"
}
if {abs($offset) > $reference_limit} {
    lappend problems [format "the budgets count from %s, %.1f ps off the top's own registers' mean" $reference_pin $offset]
}
if {[llength $problems]} {
    puts [join [lrange [split [string trim $annotation] \n] 0 30] \n]
}

# Worst slack and paths
set check [dict get {max setup min hold} $side]
set worst [sta::worst_slack_cmd $side]
if {$worst > 1e20} {
    fail "no constrained $check path"
}
set worst_ps [sta::format_time $worst 1]
set total_ps [sta::format_time [sta::total_negative_slack_cmd $side] 1]
set cells [llength [get_cells -hierarchical -quiet *]]
set handle [open $report w]
puts $handle "mode $mode\ncorner $corner\ncheck $check"
puts $handle "netlists $top_netlist $tile_netlist\nparasitics $top_spef $tile_spef"
puts $handle "instances $cells\n${check}_wns_ps $worst_ps\n${check}_tns_ps $total_ps"
puts $handle [format "top_register_mean_ps %.1f (%d registers)\ntile_register_mean_ps %.1f (%d registers, %+.1f ps)\nreference %s at %.1f ps (%+.1f ps)" \
    $top_mean $top_count $tile_mean $tile_count [expr {$tile_mean - $top_mean}] $reference_pin $reference_arrival $offset]
foreach problem $problems {
    puts $handle "problem $problem"
}
puts $handle ""
close $handle
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay $side -group_path_count 50 -format end -digits 1 >> $report

# The enable's own paths in mode shift: the worst at each kind of SE pin, and how many are timed
if {$mode eq "shift"} {
    set enable_ends 0
    set enable_worst ""
    foreach path_end [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        incr enable_ends
        set slack [$path_end slack]
        if {$enable_worst eq "" || $slack < [lindex $enable_worst 0]} {
            set enable_worst [list $slack [get_full_name [$path_end pin]]]
        }
    }
    set enable_total [llength $enable_pins]
    if {$enable_ends < $enable_total} {
        lappend problems "only $enable_ends of $enable_total SE pins have a $check path from scan_en"
    }
    if {$enable_worst ne ""} {
        set handle [open $report a]
        puts $handle [format "scan_en_%s_wns_ps %s at %s\nscan_en_timed_pins %d of %d\n" $check \
            [sta::format_time [lindex $enable_worst 0] 1] [lindex $enable_worst 1] $enable_ends $enable_total]
        close $handle
        report_checks -from [get_ports scan_en] -to $enable_pins -path_delay $side -fields {slew capacitance fanout} -digits 1 >> $report
        if {[lindex $enable_worst 0] < 0} {
            lappend problems "scan_en misses $check by [sta::format_time [lindex $enable_worst 0] 1] ps"
        }
    }
}

set verdict [expr {$worst < 0 || [llength $problems] ? "FAIL" : "PASS"}]
set note [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]
puts "flat_timing $mode $corner $verdict: $check worst slack $worst_ps ps, total $total_ps ps$note ($report)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
