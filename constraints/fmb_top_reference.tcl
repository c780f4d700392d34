# Reference edge of the top's port budgets (specification, section Reference edge)
# A flat session names the tiles in ::tile_instances, and the reference is then the top register
# nearest the mean of the top's own registers.
proc port_reference {clock} {
    if {![info exists ::tile_instances]} {
        return [at_mean_arrival $clock]
    }
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]

    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inside 0
        foreach tile $::tile_instances {
            if {[string match $tile/* $name]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        # A register that the clock does not reach in this mode has no finite arrival.
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![llength $arrivals]} {
        error "port_reference: no register of the top outside $::tile_instances"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]

    set best [lindex $arrivals 0]
    foreach item $arrivals {
        if {abs([lindex $item 1] - $mean) < abs([lindex $best 1] - $mean)} {
            set best $item
        }
    }
    set ::port_reference_arrival [list [get_full_name [lindex $best 0]] [lindex $best 1] $mean]
    return [list -clock $clock -reference_pin [lindex $best 0]]
}
