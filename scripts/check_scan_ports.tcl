# Scan ports inert while scan_en is low
proc finish {problems} {
    foreach text $problems {
        puts "problem: $text"
    }
    if {[llength $problems] > 0} {
        puts "scan ports: FAIL ([llength $problems] problems)"
        exit 1
    }
    puts "scan ports: PASS"
}

proc pin_name {iterm} {
    set inst [$iterm getInst]
    return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Inversion of a buffer or inverter, -1 for any other cell
proc repeater {inst} {
    if {[regexp {^(BUF|HB|INV)\S*_ASAP7_75t_} [[$inst getMaster] getName] -> kind]} {
        return [expr {$kind eq "INV"}]
    }
    return -1
}

# Forward from a scan input
proc trace_forward {net port} {
    if {$net eq "NULL"} return
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $port} {
            lappend ::problems "$port reaches port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        if {[repeater $inst] >= 0 && $pin eq "A"} {
            trace_forward [[$inst findITerm Y] getNet] $port
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend ::si_pins $iterm
        } elseif {$master eq "fmb_tile" && [string match {scan_in\[*\]} $pin]} {
            lappend ::block_inputs $iterm
        } else {
            lappend ::problems "$port reaches [pin_name $iterm]"
        }
    }
}

# Back from an enable pin to scan_en
proc trace_back {iterm enable} {
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
        set sources [$net getBTerms]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend sources $other
            }
        }
        set source [lindex $sources 0]
        if {$source eq $enable && [llength $sources] == 1 && $inversions % 2 == 0} return
        if {[llength $sources] != 1 || [string match *dbBTerm* $source] || [repeater [$source getInst]] < 0} break
        incr inversions [repeater [$source getInst]]
        set net [[[$source getInst] findITerm A] getNet]
    }
    lappend ::problems "[pin_name $iterm] is not driven from scan_en through an even number of inverters"
}

proc check_all {block} {
    lassign {} ::problems ::si_pins ::block_inputs ::flops ::block_enables
    set enable [$block findBTerm scan_en]
    set ports [lsort -dictionary [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
    if {$enable eq "NULL" || [llength $ports] == 0} {
        lappend ::problems "scan_en or scan_in ports missing"
    }

    foreach port $ports {
        set reached [llength [concat $::si_pins $::block_inputs]]
        trace_forward [[$block findBTerm $port] getNet] $port
        if {[llength [concat $::si_pins $::block_inputs]] == $reached} {
            lappend ::problems "$port reaches no scan input"
        }
    }

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend ::flops $inst
            trace_back [$inst findITerm SE] $enable
        } elseif {$master eq "fmb_tile"} {
            lappend ::block_enables $inst
            trace_back [$inst findITerm scan_en] $enable
        }
    }
    if {[llength $::flops] == 0} {
        lappend ::problems "no scan flops found"
    }
    return [lmap found [list $ports $::si_pins $::block_inputs $::flops $::block_enables] {llength $found}]
}

set db_file [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : ""}]
if {![file readable $db_file]} {
    finish [list "cannot read database '$db_file'"]
}
read_db $db_file
set block [ord::get_db_block]

lassign [check_all $block] ports si_sinks block_inputs flops block_enables
puts "scan_in ports $ports\nSI sinks $si_sinks\nblock scan_in pins $block_inputs"
puts "flops with SE checked $flops\nblock scan_en pins $block_enables"
finish $::problems
