# Tile pins on the west edge, in the order of the top's trunk

# Ports of each pattern in dictionary order
proc ports {args} {
    set found {}
    foreach pattern $args {
        lappend found {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $found
}

# Groups from south to north
set groups [list \
    [ports rd_data*] \
    [ports rd_sel*] \
    [ports dr_valid dr_start dr_first dr_act_max* dr_shift* dr_mult*] \
    [ports dr_weight*] \
    [ports clk rst_n scan_en scan_in* scan_out*] \
    [ports ex_valid ex_first ex_last ex_act*] \
    [ports ex_weight*]]

# Pin regions by group
# Each group's stretch is in proportion to its pins and holds one spare slot.
set block [ord::get_db_block]
set die [$block getDieArea]
set bottom [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]
set length [expr {[ord::dbu_to_microns [$die dy]] - 2.0}]
set total 0
foreach group $groups {
    incr total [llength $group]
}
set track 0.048
set spacing [expr {floor($length / ($total + [llength $groups]) / $track) * $track}]
if {$spacing < 2 * $track} {
    error "the west edge is too short for $total pins"
}
set placed 0
foreach group $groups {
    set low [expr {$bottom + $length * $placed / $total}]
    incr placed [llength $group]
    set high [expr {$bottom + $length * $placed / $total}]
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $group
    set_io_pin_constraint -group -order -pin_names $group
}
if {$placed != [llength [get_ports *]]} {
    error "pin groups hold $placed of [llength [get_ports *]] ports"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $spacing
