# SRAM roles at the top, found by master and instance name

proc fmb_srams {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        switch $role {
            row {set match [expr {$master eq "fakeram_256x128" && [string match -nocase *row* $name]}]}
            expansion {set match [expr {$master eq "fakeram_256x128" && ![string match -nocase *row* $name]}]}
            projection {set match [expr {$master eq "fakeram_256x64"}]}
            scale {set match [expr {$master eq "fakeram7_256x32"}]}
            default {error "fmb_srams: unknown role $role"}
        }
        if {$match} {
            lappend found $inst
        }
    }
    return [lsort -command fmb_compare_names $found]
}

proc fmb_compare_names {a b} {
    return [string compare [fmb_name_key [$a getName]] [fmb_name_key [$b getName]]]
}

# Instance names sort by their numbers, so bank 10 follows bank 9
proc fmb_name_key {name} {
    set key ""
    foreach {all digits text} [regexp -all -inline {([0-9]+)|([^0-9]+)} $name] {
        if {$digits ne ""} {
            append key [format %06d [scan $digits %d]]
        } else {
            append key $text
        }
    }
    return $key
}

proc fmb_tiles {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fmb_tile"} {
            lappend found $inst
        }
    }
    return [lsort -command fmb_compare_names $found]
}
