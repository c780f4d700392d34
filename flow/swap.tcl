# Threshold-voltage swap after an ECO round
source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
load_routed $::env(SWAP_SOURCE)

# One swap pass
# LVT cells on every path under the margin take their SLVT twins, which have the same footprint
# and pins, so no wire changes. A cell with less hold slack than the guard at FF stays LVT.
# The cells are gathered before any swap, since the paths found do not outlive a netlist change.
proc swap_pass {margin guard} {
    set db [ord::get_db]
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin]
    set count [llength $ends]
    set cells {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set cell [get_cells -of_objects $pin]
            dict set cells [sta::sta_to_db_inst $cell] $cell
        }
    }
    unset ends
    set swaps {}
    set held 0
    dict for {inst cell} $cells {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_L $name] || [$master isSequential] || [string match ICG* $name]} {
            continue
        }
        set fast [$db findMaster [string range $name 0 end-1]SL]
        if {$fast eq "NULL"} {
            continue
        }
        if {[get_property [get_pins -of_objects $cell -filter direction==output] slack_min] < $guard} {
            incr held
            continue
        }
        lappend swaps $inst $fast
    }
    foreach {inst fast} $swaps {
        $inst swapMaster $fast
    }
    return [list $count [expr {[llength $swaps] / 2}] $held]
}

# Setup passes
puts "extracted $::env(SWAP_SOURCE): setup WNS at SS [corner_slack SS max] ps, hold WNS at FF [corner_slack FF min] ps"
set margin $::env(SWAP_MARGIN_PS)
set guard $::env(SWAP_HOLD_PS)
set total 0
for {set pass 1} {$pass <= 5} {incr pass} {
    lassign [swap_pass $margin $guard] ends swapped held
    incr total $swapped
    puts "swap pass $pass: $ends endpoints under $margin ps at SS, $swapped cells to SLVT, $held kept for hold; setup WNS at SS [corner_slack SS max] ps, hold WNS at FF [corner_slack FF min] ps"
    if {$swapped == 0} {
        break
    }
}
puts "swap: $total cells to SLVT"

# Slew pass
# A logic cell whose output slew at SS is over the level takes its SLVT twin, which drives harder
# on the same wires. Only the last swap gets a level, since the second ECO round mends slew after
# the first. The hold guard applies here too, because no later stage repairs hold.
if {[info exists ::env(SWAP_SLEW_PS)]} {
    set db [ord::get_db]
    foreach pin [get_pins -hierarchical * -filter direction==output] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $::env(SWAP_SLEW_PS)} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [[$inst getMaster] getName]
        set fast [$db findMaster [string range $name 0 end-1]SL]
        set where "slew [format %.1f $slew] ps at [get_full_name $pin]"
        if {[string match *_ASAP7_75t_SL $name]} {
            puts "$where: $name is already SLVT"
        } elseif {![string match *_ASAP7_75t_L $name] || $fast eq "NULL"} {
            puts "$where: $name has no SLVT twin"
        } elseif {[get_property $pin slack_min] < $guard} {
            puts "$where: $name kept, hold slack [format %.1f [get_property $pin slack_min]] ps is under $guard ps"
        } else {
            $inst swapMaster $fast
            puts "$where: $name becomes [$fast getName]"
        }
    }
}
puts "after the swap: setup WNS at SS [corner_slack SS max] ps, hold WNS at FF [corner_slack FF min] ps"
report_checks -path_delay max -corner SS -digits 1 -fields {cap slew}
report_checks -path_delay min -corner FF -digits 1 -fields {cap slew}
save $::env(SWAP_TARGET).odb
