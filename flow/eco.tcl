# Timing ECO on the extracted routed level
source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
load_routed 5_2_route
set_dont_use $::env(DONT_USE)
set_layers

set setup [corner_slack SS max]
set hold [corner_slack FF min]
report_check_types -max_slew -max_capacitance -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# The clock pins' limit is sign-off's 60 ps, judged at SS with 2 ps to spare
set clock_pins [slow_clock_pins 58]
puts "extracted: setup WNS at SS $setup ps, hold WNS at FF $hold ps, $electrical slew or capacitance misses, [llength $clock_pins] clock pins over 58 ps at SS: $clock_pins"

# Floors below which the level is repaired, from the Makefile
set hold_floor $::env(ECO_HOLD_PS)
set setup_floor $::env(ECO_SETUP_PS)
if {$setup < $setup_floor || $hold < $hold_floor || $electrical || [llength $clock_pins]} {
    # The routed cells by name, with their masters: a cell that repair resizes moves too.
    set routed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set routed [$inst getName] [[$inst getMaster] getName]
        }
    }
    # The routed nets by name, with their pins: a net whose pins change is routed again.
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    # Global routing follows each change, so that only the changed nets get new guides.
    derate_routing_layers
    global_route -start_incremental
    foreach pin $clock_pins {
        buffer_clock_pin [lindex $pin 0] BUFx12_ASAP7_75t_L
    }
    # The margins stand for the change that routing the changed nets brings.
    upsize_slow_buffers 300
    set max_utilization [repair_utilization]
    repair_timing -setup -setup_margin 8 -repair_tns 100 -max_utilization $max_utilization
    repair_timing -hold -hold_margin 10 -max_utilization $max_utilization

    # Only the new and resized cells are legalised, so that the others keep their places.
    set locked {}
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [[$inst getMaster] getName] eq [dict get $routed $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED COVER}} {
            lappend changed $inst
        }
    }
    puts "legalising [llength $changed] new or resized cells around [llength $locked] locked ones"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    report_check_types -max_slew -max_capacitance -violators
    puts "repaired, before routing: setup WNS at SS [corner_slack SS max] ps, hold WNS at FF [corner_slack FF min] ps, clock pins over 58 ps at SS: [slow_clock_pins 58]"
    connect_supplies

    # Routing again only what changed
    # Only the nets of new, resized or moved cells lose their wires. A full reroute moved every
    # wire of the top and cost 32 ps of hold at the SRAMs' write data (runs/top-eco-01.rst).
    set cut {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set cut [$net getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
            dict set cut $name 1
        }
    }
    foreach name [dict keys $cut] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "wires cut on [dict size $cut] nets, of [llength $changed] new or resized cells and of nets whose pins changed"
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    if {[check_antennas -report_file $::build_dir/5_3_eco_antennas.rpt] > 0} {
        repair_antennas -jumper_only -iterations 5
        detailed_route -output_drc $::build_dir/5_3_eco_drc.rpt -verbose 1
    }
    if {![design_is_routed]} {
        error "some nets are not routed after the ECO"
    }
} else {
    puts "eco: setup at or above $setup_floor ps, hold at or above $hold_floor ps, no slew or capacitance miss, nothing to change"
}
save 5_3_eco.odb
