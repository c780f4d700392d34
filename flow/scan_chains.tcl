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

# Chains reordered by clock leaf, once the tree is built
# A shift hop between two flops on one leaf net needs no hold buffer: on build 01 of release
# 1.1, 2 of the top's 984 such hops had one, against 1,192 of its 1,829 hops between leaves
# (and 7 of 887 against 695 of 1,676 in the tile). Each chain keeps its flops and its ends.
# Its flops are taken leaf by leaf, the leaves in the order of their flops' mean place in the
# stitched chain, and the flops of one leaf in their stitched order.
proc scan_chain_order {scan_in} {
    set order {}
    set net [$scan_in getNet]
    while {$net ne "NULL"} {
        set next ""
        set frontier [list $net]
        set seen {}
        # The next scan input lies on the net or behind buffers that it drives.
        while {[llength $frontier] && $next eq ""} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && [lsearch -exact $seen [$output getName]] < 0} {
                        lappend seen [$output getName]
                        lappend frontier $output
                    }
                }
            }
        }
        if {$next eq ""} break
        if {[lsearch -exact $order $next] >= 0} {
            error "scan chain from [$scan_in getName] loops at [$next getName]"
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    return $order
}

# The chain's end: the scan_out port, or at the top the gate that holds the port low outside shift
# (flow/top/stitch.tcl). It lies on the last flop's QN net or behind buffers that the net drives.
proc scan_chain_end {block chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate ne "NULL"} {
        return [$gate findITerm A]
    }
    return [$block findBTerm "scan_out\[$chain\]"]
}

# The buffers' inputs on the way from a net to the chain's end, in order: an empty list where
# the net reaches the end itself, "none" where no way of at most depth buffers does
proc path_to_end {net end depth} {
    if {$net eq [$end getNet]} {
        return {}
    }
    if {$depth == 0} {
        return none
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            set rest [path_to_end [[$cell findITerm Y] getNet] $end [expr {$depth - 1}]]
            if {$rest ne "none"} {
                return [linsert $rest 0 $iterm]
            }
        }
    }
    return none
}

# The pins that a net feeds: its input pins and its ports
proc net_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The input that the reordered chain's last QN net takes over from the old last flop: the
# chain's end, or the first buffer on the way to it from which every buffer drives the way
# alone. A buffer that also feeds logic stays on its old net, since moving it would move
# that logic's input to another flop (build 04 of release 1.1: the top's first buffer
# behind one chain's last flop also fed the scale table's write data).
proc scan_chain_tail {inst end} {
    set path [path_to_end [[$inst findITerm QN] getNet] $end 8]
    if {$path eq "none"} {
        return ""
    }
    set tail $end
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
        set buffer [lindex $path $index]
        if {[net_sinks [[[$buffer getInst] findITerm Y] getNet]] != 1} {
            break
        }
        set tail $buffer
    }
    return $tail
}

proc restitch_by_clock_leaf {} {
    set block [ord::get_db_block]
    set hops_between 0
    set hops_before 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set order [scan_chain_order $bterm]
        set end [scan_chain_end $block $chain]
        # A chain that runs through a hardened tile holds no flop of this level.
        if {![llength $order]} {
            continue
        }
        set tail [scan_chain_tail [lindex $order end] $end]
        if {$tail eq ""} {
            error "scan chain $chain does not end at its port or gate"
        }
        set leaves {}
        set index 0
        foreach inst $order {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $index
            incr index
        }
        set previous ""
        foreach inst $order {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_before
            }
            set previous $leaf
        }
        set keyed {}
        dict for {leaf indices} $leaves {
            lappend keyed [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $indices]
        }
        set new_order {}
        foreach item [lsort -real -index 0 $keyed] {
            foreach index [lindex $item 1] {
                lappend new_order [lindex $order $index]
            }
        }
        set hops_between [expr {$hops_between + [dict size $leaves] - 1}]

        # From the first flop's scan input net, which keeps the port's buffers, flop to flop from
        # QN, to the tail
        set net [[[lindex $order 0] findITerm SI] getNet]
        foreach inst $new_order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $net
    }
    puts "scan chains reordered by clock leaf: $hops_before hops between leaves before, $hops_between after"
}

# Signal buffers that drive no pin and no port, and their nets
# The reordering leaves the buffers that served only the old hops without a load. Deleted in the
# session that built the tree, they crashed repair_design there (a signal 11 in
# dbNetwork::net), so the next stage, in a session of its own, deletes them.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![regexp {^(BUF|HB)} [$master getName]]} continue
            # The tree builder's dummy loads (clkload*) balance the clock on purpose.
            set input [[$inst findITerm A] getNet]
            if {[string match clkload* [$inst getName]] || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [net_sinks $output] > 0} continue
            set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
            delete_instance [get_cells [$inst getName]]
            if {$output_name ne ""} {
                delete_net [get_nets $output_name]
            }
            incr removed
            set again 1
        }
    }
    puts "buffers without a load removed: $removed"
}
