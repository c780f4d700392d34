# Macro placement
source flow/common.tcl
load_design $::build_dir/2_2_pins.odb

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] && ![hook macros]} {
    error "flow/$::level/macros.tcl is missing, and the level has [llength $macros] macros"
}

# Legality checks
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend problems "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {([$box yMin] - [lindex $row_origin 1]) % $row_height} {
        lappend problems "$name is not on a row boundary"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
if {[llength $problems]} {
    puts [join $problems \n]
    error "[llength $problems] illegal macros"
}
puts "[llength $macros] macros legal"

# Rows under the macros and their halo go, unless the hook has cut them already.
if {[llength $macros] && !([info exists ::rows_cut] && $::rows_cut)} {
    cut_rows -halo_width_x 2 -halo_width_y 2
}
save 2_3_macros.odb
