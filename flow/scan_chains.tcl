# Scan chains stitched by location
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    # Chains whose scan_in already drives something are wired in the RTL, through a hardened tile.
    set free {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free $chain
        }
    }
    set free [lsort -integer $free]
    set chains [llength $free]
    if {$chains == 0 || [llength $flops] == 0} {
        error "no free scan ports or no scan flops to stitch"
    }

    # chain bands by flop count, in y
    set flops [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 1] $inst}]] {lindex $item 1}]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

    # Bands are ten rows (2.7 um) tall, near sqrt(3A/n) for a chain's share A of the core and its n
    # flops, the height at which a snake through uniformly spread flops has its shortest wire.
    set band [expr {[ord::microns_to_dbu 2.7]}]
    foreach chain $free {
        set index [lsearch $free $chain]
        set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set pin_y [[$scan_in getBBox] yCenter]

        # Each chain runs out along the west half and back along the east half, snaking in x band by
        # band, so that both of its ends lie near the scan pins.
        set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set outbound {}
        set inbound {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            set distance [expr {abs($y - $pin_y) / $band}]
            if {$x < $middle} {
                lappend outbound [list $distance [expr {$distance % 2 ? -$x : $x}] $inst]
            } else {
                lappend inbound [list $distance [expr {$distance % 2 ? $x : -$x}] $inst]
            }
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $outbound]] {
            lappend order [lindex $item 2]
        }
        foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $inbound]] {
            lappend order [lindex $item 2]
        }

        # scan_in, flop to flop from QN, scan_out
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }
        set tie [$scan_out getNet]
        if {$tie ne "NULL"} {
            $scan_out disconnect
            if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
                set cell [[lindex [$tie getITerms] 0] getInst]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $tie
            }
        }
        $scan_out connect $net
        puts "scan chain $chain: [llength $order] flops"
    }
}
