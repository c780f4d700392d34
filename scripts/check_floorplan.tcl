# Floorplan and scan targets of a placed level
# DB=build/top/3_3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# The start of placement is read from 2_5_scan.odb beside it, or from START_DB.

proc fail {message} {
    puts "check_floorplan: $message"
    puts "FLOORPLAN CHECK FAIL (the check could not run)"
    exit 1
}

set failures 0
proc item {name figure pass} {
    puts [format "%-22s %-62s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Boxes are lists {x1 y1 x2 y2} in database units
proc box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, [um [expr {$x2 - $x1}]]) * max(0.0, [um [expr {$y2 - $y1}]])}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Edge of the box that a pin box touches
proc edge_of {pin box} {
    if {[$pin xMin] <= [$box xMin]} {
        return west
    }
    if {[$pin xMax] >= [$box xMax]} {
        return east
    }
    if {[$pin yMin] <= [$box yMin]} {
        return south
    }
    if {[$pin yMax] >= [$box yMax]} {
        return north
    }
    return inside
}

# Edge that carries a macro's signal pins once it is placed
proc macro_pin_edge {inst} {
    set master [$inst getMaster]
    set edges {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getMPins] {
            set box [$pin getBBox]
            if {[$box xMin] == 0} {
                lappend edges west
            } elseif {[$box xMax] == [$master getWidth]} {
                lappend edges east
            } else {
                lappend edges other
            }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || $edges eq "other"} {
        return mixed
    }
    if {[$inst getOrient] eq "MY"} {
        return [dict get {west east east west} $edges]
    }
    return $edges
}

# A localparam of rtl/fmb_params.vh, its expression evaluated
proc parameter {name} {
    if {![file readable rtl/fmb_params.vh]} {
        fail "cannot read rtl/fmb_params.vh from [pwd]"
    }
    set handle [open rtl/fmb_params.vh]
    set text [read $handle]
    close $handle
    if {![regexp "localparam\\s+integer\\s+$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
        fail "rtl/fmb_params.vh has no localparam $name"
    }
    foreach word [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $value]] {
        regsub -all "\\m$word\\M" $value [parameter $word] value
    }
    return [expr $value]
}

# Inputs of a net that continue a scan chain, each with the net that follows it:
# a scan flop's SI, a tile's scan input, or a buffer or inverter on the way
proc chain_steps {net} {
    set steps {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [$inst findITerm QN] ne "NULL"} {
            lappend steps flop $inst [[$inst findITerm QN] getNet]
        } elseif {[$master getName] eq "fmb_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend steps tile $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            # the top's scan_out gate, whose other input is scan_en
            lappend steps buffer $inst [[$inst findITerm Y] getNet]
        } elseif {![$master isBlock] && ![$master isSequential]} {
            set inputs 0
            set output ""
            foreach term [$master getMTerms] {
                if {[$term getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$term getIoType] eq "INPUT"} {
                    incr inputs
                } elseif {[$term getIoType] eq "OUTPUT"} {
                    set output [$term getName]
                }
            }
            if {$inputs == 1 && $output ne ""} {
                lappend steps buffer $inst [[$inst findITerm $output] getNet]
            }
        }
    }
    return $steps
}

# Whether a buffer's output net reaches the next chain element or the port
proc leads_on {net port depth} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return 1
    }
    foreach {kind inst next} [chain_steps $net] {
        if {$kind ne "buffer" || ($depth > 0 && [leads_on $next $port [expr {$depth - 1}]])} {
            return 1
        }
    }
    return 0
}

# Follows one chain from scan_in[index] to scan_out[index]
proc trace_chain {block index} {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        return [list missing 0 {}]
    }
    set net [$port_in getNet]
    set flops 0
    set tiles {}
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            return [list broken $flops $tiles]
        }
        if {[lsearch -exact [$net getBTerms] $port_out] >= 0} {
            return [list complete $flops $tiles]
        }
        set chosen ""
        set steps [chain_steps $net]
        foreach kind {flop tile buffer} {
            foreach {found inst next} $steps {
                if {$found eq $kind && ($kind ne "buffer" || [leads_on $next $port_out 32])} {
                    set chosen [list $kind $inst $next]
                    break
                }
            }
            if {$chosen ne ""} {
                break
            }
        }
        if {$chosen eq ""} {
            return [list broken $flops $tiles]
        }
        lassign $chosen kind inst net
        if {$kind eq "flop"} {
            incr flops
        } elseif {$kind eq "tile"} {
            lappend tiles [$inst getName]
        }
    }
    return [list loop $flops $tiles]
}

if {![info exists ::env(DB)]} {
    fail "DB names no database"
}
set path $::env(DB)
if {![file readable $path]} {
    fail "cannot read database $path"
}
read_db $path
set block [ord::get_db_block]
if {![dict exists {fmb_tile tile fmb_top top} [$block getName]]} {
    fail "$path holds [$block getName], neither fmb_tile nor fmb_top"
}
set level [dict get {fmb_tile tile fmb_top top} [$block getName]]
set die [$block getDieArea]
set core [$block getCoreArea]
set insts [$block getInsts]
set macros [lmap inst $insts {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set tiles [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fmb_tile" ? $inst : [continue]}}]
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] ne "fmb_tile" ? $inst : [continue]}}]
puts "$path ($level)"

# Targets
set start_target [dict get {tile 58.0 top 54.0} $level]
set start_tolerance 1.0
set channel_limit 10.0
set chain_limit 2000
set signal_layer_limit [dict get {tile M6 top M7} $level]

# Channels between stacked tiles, a channel of negative height where two tiles overlap
set channels {}
foreach tile $tiles {
    lassign [box [$tile getBBox]] x1 y1 x2 y2
    set nearest ""
    foreach other $tiles {
        lassign [box [$other getBBox]] ox1 oy1 ox2 oy2
        if {$oy1 > $y1 && $ox1 < $x2 && $x1 < $ox2 && ($nearest eq "" || $oy1 < [lindex $nearest 1])} {
            set nearest [list $ox1 $oy1 $ox2 $oy2]
        }
    }
    if {$nearest ne ""} {
        lappend channels [list [expr {max($x1, [lindex $nearest 0])}] $y2 [expr {min($x2, [lindex $nearest 2])}] [lindex $nearest 1]]
    }
}

# Utilization at the start of placement
set start_path [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : [file join [file dirname $path] 2_5_scan.odb]}]
if {![file readable $start_path]} {
    fail "cannot read the start of placement $start_path"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set cell_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_tap $master]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed_area 0.0
foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_tap $master]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {$level eq "tile"} {
    set region [area [box $core]]
    set macro_area 0.0
    set label "utilization"
} else {
    set region [area [box $die]]
    foreach tile $tiles {
        set region [expr {$region - [area [box [$tile getBBox]]]}]
    }
    foreach channel $channels {
        set region [expr {$region - [area $channel]}]
    }
    set macro_area 0.0
    foreach sram $srams {
        set macro_area [expr {$macro_area + [area [box [$sram getBBox]]]}]
    }
    set label "own region"
}
set start [expr {100.0 * ($macro_area + $cell_area) / $region}]
set placed [expr {100.0 * ($macro_area + $placed_area) / $region}]
item $label [format "start %.1f%% (%.0f +- %.0f), placed %.1f%%, region %.0f um2" \
    $start $start_target $start_tolerance $placed $region] [expr {abs($start - $start_target) <= $start_tolerance}]

# Keep-outs: no cell in a macro's halo, on a hard blockage or between stacked tiles
set keep_outs {}
set halo_missing {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend halo_missing [$inst getName]
        continue
    }
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    lappend keep_outs [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] \
        [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_outs [box [$blockage getBBox]]
    }
}
lappend keep_outs {*}$channels
set intruders {}
foreach inst $insts {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlap $box $keep_out]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
item "keep-outs" [format "%d areas, %d cells inside, %d macros without halo" \
    [llength $keep_outs] [llength $intruders] [llength $halo_missing]] \
    [expr {[llength $intruders] == 0 && [llength $halo_missing] == 0}]
foreach name [lrange [concat $halo_missing $intruders] 0 4] {
    puts "    $name"
}

# Pin sides
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        dict lappend sides unplaced $name
        continue
    }
    foreach pin $pins {
        dict lappend sides [edge_of [$pin getBBox] $die] $name
    }
}
set summary [join [lmap {side names} $sides {format "%s %d" $side [llength $names]}] ", "]
if {$level eq "tile"} {
    set long [expr {[$die dy] >= [$die dx] ? {west east} : {south north}}]
    set pass [expr {[dict size $sides] == 1 && [lindex [dict keys $sides] 0] in $long}]
    item "pin sides" "$summary (one long edge)" $pass
} else {
    set misplaced {}
    set band_top [$die yMax]
    foreach tile $tiles {
        set band_top [expr {min($band_top, [[$tile getBBox] yMin])}]
    }
    dict for {side names} $sides {
        foreach name $names {
            set stream [regexp {^(act|wgt|out)_} $name]
            if {($stream && $side ne "south") || (!$stream && $side ne "west")} {
                lappend misplaced $name
            } elseif {!$stream && [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yMax] > $band_top} {
                lappend misplaced $name
            }
        }
    }
    item "pin sides" "$summary (streams south, rest west in the band)" [expr {[llength $misplaced] == 0}]
    foreach name [lrange $misplaced 0 4] {
        puts "    $name"
    }

    # South order: act, wgt and out byte by byte from the west, handshakes between bytes 7 and 8
    set expected {}
    for {set byte 0} {$byte < 16} {incr byte} {
        if {$byte == 8} {
            lappend expected act_valid act_ready wgt_valid wgt_ready out_valid out_ready
        }
        foreach stream {act wgt out} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                lappend expected "${stream}_data\[$bit\]"
            }
        }
    }
    set south [expr {[dict exists $sides south] ? [dict get $sides south] : {}}]
    set order [lmap item [lsort -integer -index 0 [lmap name $south {
        list [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] xMin] $name
    }]] {lindex $item 1}]
    set first_difference [lsearch -exact [lmap a $order b $expected {expr {$a eq $b}}] 0]
    item "south pin order" [expr {$first_difference < 0 ? "[llength $order] pins byte-interleaved" :
        "pin $first_difference is [lindex $order $first_difference], expected [lindex $expected $first_difference]"}] \
        [expr {$first_difference < 0}]
}

# Macro orientation: R0 or MY, pin edges towards the spine, SRAM pin edges across the channel
if {[llength $macros] == 0} {
    item "macro orientation" "no macros" 1
} else {
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set wrong {}
    set west_edges {}
    set east_edges {}
    foreach inst $macros {
        set box [$inst getBBox]
        set edge [macro_pin_edge $inst]
        set inward [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "east" : "west"}]
        if {[$inst getOrient] ni {R0 MY} || $edge ne $inward} {
            lappend wrong "[$inst getName] [$inst getOrient] pins $edge"
        }
        if {$inst in $srams} {
            if {$inward eq "east"} {
                lappend west_edges [$box xMax]
            } else {
                lappend east_edges [$box xMin]
            }
        }
    }
    set channel 0.0
    if {[llength $west_edges] && [llength $east_edges]} {
        set channel [um [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]]
    }
    set facing [expr {[llength $srams] == 0 || ([llength $west_edges] && [llength $east_edges] && $channel > 0)}]
    item "macro orientation" [format "%d macros, %d wrong, SRAM channel %.2f um" \
        [llength $macros] [llength $wrong] $channel] [expr {[llength $wrong] == 0 && $facing}]
    foreach line [lrange $wrong 0 4] {
        puts "    $line"
    }
}

# Channels between tiles
if {$level eq "top"} {
    set widths [lmap channel $channels {um [expr {[lindex $channel 3] - [lindex $channel 1]}]}]
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0.0}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0.0}]
    item "tile channels" [format "%d channels, %.2f to %.2f um (0 to %.0f)" [llength $widths] $narrowest $widest $channel_limit] \
        [expr {[llength $widths] == 6 && $narrowest >= 0 && $widest <= $channel_limit}]
    foreach channel $channels width $widths {
        if {$width < 0 || $width > $channel_limit} {
            puts [format "    channel at y %.2f um is %.2f um" [um [lindex $channel 1]] $width]
        }
    }
}

# Scan chains
set tile_chains [parameter TILE_CHAINS]
set chains [expr {$level eq "tile" ? $tile_chains : [parameter SCAN_CHAINS]}]
set scan_flops [lmap inst $insts {expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL" ? $inst : [continue]}}]
set stitched [lmap inst $scan_flops {expr {[[$inst findITerm SI] getNet] ne "NULL" ? $inst : [continue]}}]
if {[llength $scan_flops] == 0} {
    item "scan chains" "no scan flops" 0
} else {
    set lengths {}
    set problems {}
    set on_chains 0
    set tile_of_chain {}
    for {set index 0} {$index < $chains} {incr index} {
        lassign [trace_chain $block $index] state length through
        lappend lengths $length
        incr on_chains $length
        if {$state ne "complete"} {
            lappend problems "chain $index $state after $length flops"
        } elseif {$length > $chain_limit} {
            lappend problems "chain $index has $length flops"
        }
        if {$level eq "top"} {
            set owner [expr {$index < 8 * $tile_chains ? $index / $tile_chains : ""}]
            if {$owner ne "" && [llength $through] != 1} {
                lappend problems "chain $index passes [llength $through] tiles"
            } elseif {$owner eq "" && [llength $through] != 0} {
                lappend problems "chain $index passes a tile"
            } elseif {$owner ne ""} {
                dict lappend tile_of_chain $owner [lindex $through 0]
            }
        }
    }
    dict for {owner names} $tile_of_chain {
        if {[llength [lsort -unique $names]] != 1} {
            lappend problems "chains of tile $owner pass different tiles"
        }
    }
    if {[dict size $tile_of_chain] && [llength [lsort -unique [lmap {owner names} $tile_of_chain {lindex $names 0}]]] != 8} {
        lappend problems "the tile chains do not pass all eight tiles"
    }
    if {$on_chains != [llength $scan_flops]} {
        lappend problems "[expr {[llength $scan_flops] - $on_chains}] of [llength $scan_flops] scan flops on no chain"
    }
    item "scan chains" [format "%d chains, longest %d flops (at most %d), %d of %d stitched" \
        $chains [tcl::mathfunc::max {*}$lengths] $chain_limit [llength $stitched] [llength $scan_flops]] \
        [expr {[llength $problems] == 0}]
    foreach problem [lrange $problems 0 5] {
        puts "    $problem"
    }
}

# Routing layers: the flow's setting, the pins, and a tile's grid kept below the top's
set tech [ord::get_db_tech]
set limit_layer [$tech findLayer $signal_layer_limit]
if {$limit_layer eq "NULL"} {
    fail "the technology has no layer $signal_layer_limit"
}
set limit [$limit_layer getRoutingLevel]
set setting [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high [$bterm getName]
            }
        }
    }
}
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set supply_pass [expr {$level eq "top" || $supply_top <= $limit}]
item "routing layers" [format "signals to M%d (flow M%d, at most %s), %d pins above, grid to M%d" \
    $limit $setting $signal_layer_limit [llength $high] $supply_top] \
    [expr {$setting > 0 && $setting <= $limit && [llength $high] == 0 && $supply_pass}]
if {$setting <= 0 || $setting > $limit} {
    puts "    flow routing limit M$setting against $signal_layer_limit"
}
if {!$supply_pass} {
    puts "    supply grid reaches M$supply_top, above $signal_layer_limit"
}
foreach name [lrange $high 0 4] {
    puts "    $name"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures items)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
