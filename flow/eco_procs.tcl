# Procedures of the ECO and swap stages, kept apart so that the stages before them keep their inputs

# A routed stage's database with its extracted parasitics at SS and FF, under the functional SDC
proc load_routed {name} {
    load_design_corners $::build_dir/$name.odb {SS FF}
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    free_scan_enable
    relax_scan_enable
    foreach corner {SS FF} {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

# Register clock pins whose slew at SS is over the limit, worst first
# Sign-off holds register clock pins to 60 ps at TT, and SS is slower. Macro clock pins are
# left out, as sign-off leaves them out.
proc slow_clock_pins {limit_ps} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit_ps} {
            lappend slow [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $slow]
}

# A clock pin that sits far from its tree buffer gets a buffer of its own halfway along the
# wire, which splits the wire's RC in two. The new cell is legalised with the repair's cells.
proc buffer_clock_pin {pin_name master_name} {
    set block [ord::get_db_block]
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter direction==output] 0]
    set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set iterm [$sink_inst findITerm [get_property $pin lib_pin_name]]
    set old_net [$iterm getNet]
    set x [expr {([lindex [$sink_inst getLocation] 0] + [lindex [$driver_inst getLocation] 0]) / 2}]
    set y [expr {([lindex [$sink_inst getLocation] 1] + [lindex [$driver_inst getLocation] 1]) / 2}]
    set name eco_clkbuf_[$sink_inst getId]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    puts "clock pin $pin_name: $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) between [$driver_inst getName] and the pin"
}

# Buffers whose output slew at SS is over the given level are swapped for the next larger
# buffer of the same threshold voltage. repair_design, run in this session on the extracted
# parasitics, reported 14 slew misses and changed no cell, so the swap is made here.
proc upsize_slow_buffers {limit_ps} {
    set larger {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx8
        BUFx8 BUFx12 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f}
    set count 0
    foreach cell [get_cells -filter "ref_name =~ BUFx*"] {
        set pin [get_pins -of_objects $cell -filter direction==output]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit_ps} {
            continue
        }
        set ref [get_property $cell ref_name]
        regexp {^(BUFx[0-9]+f?)(_.*)$} $ref -> size flavour
        if {![dict exists $larger $size]} {
            puts "slew [format %.1f $slew] ps at [get_full_name $pin]: $ref has no larger buffer"
            continue
        }
        set master [[ord::get_db] findMaster [dict get $larger $size]$flavour]
        [sta::sta_to_db_inst $cell] swapMaster $master
        puts "slew [format %.1f $slew] ps at [get_full_name $pin]: $ref becomes [$master getName]"
        incr count
    }
    return $count
}

# A net's pins, as a sorted list of instance/pin and port names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
