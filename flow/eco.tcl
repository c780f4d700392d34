# Timing ECO on the routed tile, judged on extracted parasitics
# When setup or the hold floor is missed, the resizer repairs, the new cells are legalised
# around the routed ones, and the tile is routed again from scratch.
source flow/common.tcl
source flow/corners.tcl
load_design_corners $::build_dir/5_2_route.odb {SS FF}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
relax_scan_enable
set_dont_use $::env(DONT_USE)
set_layers
foreach corner {SS FF} {
    read_spef -corner $corner $::build_dir/5_2_route.spef
}

set setup [corner_slack SS max]
set hold [corner_slack FF min]
puts "extracted: setup WNS at SS $setup ps, hold WNS at FF $hold ps"

# Floors below which the level is repaired, from the Makefile
set hold_floor $::env(ECO_HOLD_PS)
set setup_floor $::env(ECO_SETUP_PS)
if {$setup < $setup_floor || $hold < $hold_floor} {
    set routed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend routed $inst
        }
    }
    set max_utilization [repair_utilization]
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $max_utilization
    repair_timing -hold -hold_margin 10 -max_utilization $max_utilization

    # Only the new cells are legalised, so that the routed ones keep their places.
    foreach inst $routed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $routed {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies

    # Routing again from scratch
    # The router, run again on this routed tile, met about 570 spacing violations on M1 and
    # M2 that its passes did not remove, and stopped on a pin without access (DRT-1231),
    # even with its old wires kept and only the changed nets cut. Every signal wire goes,
    # and global routing starts afresh with the derating of the global routing stage.
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    derate_routing_layers
    pin_access
    global_route -congestion_iterations 50 -verbose
    detailed_route -output_drc $::build_dir/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    if {![design_is_routed]} {
        error "some nets are not routed after the ECO"
    }
} else {
    puts "eco: setup at or above $setup_floor ps and hold at or above $hold_floor ps, nothing to change"
}
save 5_3_eco.odb
