# Sessions with several corners, for the stages after placement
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

# Routing layers of the tile: signals on M2 to M6, the clock kept off M2 and M3 where the
# cells' own pins crowd
proc set_layers {} {
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock M4-$::max_route_layer
}

# The enable switches only while shifting, where the shift mode's 10 ns period leaves it
# 4 ns after the top's 6 ns. Timed at 889 ps, its tree only drew setup repair.
# Global-routing derating of the lower layers
# With the kit's 0.25 on every layer, global routing put 41% on M2 and 35% on M3 against 10%
# on M4 and under 3% above, and detailed routing met 5,169 violations on M2 and M3 in its
# first pass. The lower layers are derated harder, so that long wires go up.
proc derate_routing_layers {} {
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.5
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5-M6 0.15
}

proc relax_scan_enable {} {
    set_false_path -setup -from [get_ports scan_en]
}

# SRAM clock pins off the clock net while the tree is built
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the SRAMs well ahead of
# the registers that they talk to. They rejoin the register tree once it stands.
proc detach_memory_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm clk]
        lappend detached $pin
        $pin disconnect
    }
    return $detached
}

# A leaf net of the tree, reached from the clock port through buffers alone, so never behind a clock gate
proc free_running_leaf {net} {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0} {
        return 0
    }
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Each SRAM's clock pin joins the free-running leaf whose buffer is nearest to it.
proc attach_memory_clocks {detached} {
    if {[llength $detached] == 0} {
        return
    }
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[free_running_leaf $net]} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    if {[llength $leaves] == 0} {
        error "no free-running leaf of the clock tree"
    }
    foreach pin $detached {
        lassign [$pin getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set chosen $net
            }
        }
        $pin connect $chosen
        puts [format "%s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$chosen getName] [ord::dbu_to_microns $best]]
    }
}

# Clock arrival at each hardened block's clock pin, in ps, for every corner loaded
proc report_block_clocks {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fmb_tile"} continue
        set pin [lindex [get_pins [$inst getName]/clk] 0]
        set times {}
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                lappend times "$corner [format %.1f [expr {$seconds * 1e12}]]"
            }
        }
        puts "[$inst getName]/clk arrival (ps): [join $times {, }]"
    }
}
