source flow/clock_procs.tcl

# Design at several corners
# Hold is repaired at FF and setup at SS in one session, so both corners' Liberty is loaded.
proc load_design_corners {input corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set cells [dict get {SS PLACE_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
        foreach lib $::env($cells) {
            read_liberty -corner $corner $lib
        }
        foreach lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
        }
    }
    read_db $input
    source $::platform_dir/setRC.tcl
}

# Worst slack of a corner in ps, setup (max) or hold (min)
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [sta::format_time [[lindex $paths 0] slack] 1]
}

# Routing layers, with the clock off M2 and M3 where the cells' pins crowd
proc set_layers {} {
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock M4-$::max_route_layer
}

# Global-routing derating of the lower layers
# With the PDK's 0.25 on every layer, global routing put 41% on M2 and 35% on M3 against 10%
# on M4 and under 3% above, and detailed routing met 5,169 violations on M2 and M3 in its
# first pass. The lower layers are derated harder, so that long wires go up.
proc derate_routing_layers {} {
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.5
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5-M6 0.15
}

# Macro clock arrivals in ps at every corner loaded
proc report_macro_clocks {} {
    # The arrivals are read from the timing graph, so the timing is updated first.
    sta::worst_slack_cmd max
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set times {}
        dict for {corner seconds} [macro_clock_arrival [$inst getName] clk] {
            lappend times "$corner [format %.1f [expr {$seconds * 1e12}]]"
        }
        puts "[$inst getName]/clk arrival (ps): [join $times {, }]"
    }
}
