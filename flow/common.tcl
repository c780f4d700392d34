# Session setup shared by the OpenROAD stages

set ::level $::env(LEVEL)
set ::design $::env(DESIGN)
set ::build_dir $::env(BUILD_DIR)
set ::platform_dir $::env(PLATFORM_DIR)
set ::threads $::env(THREADS)
set ::corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set ::site asap7sc7p5t
set ::min_route_layer M2
set ::max_route_layer [expr {$::level eq "tile" ? "M6" : "M7"}]

set_thread_count $::threads

# The PDK's Liberty has timing groups on output pins, which OpenSTA warns about and skips.
suppress_message STA 1212

# Liberty of one corner
proc read_libraries {corner} {
    set cells [dict get {SS PLACE_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
    foreach lib $::env($cells) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty [string map [list _SS.lib _$corner.lib] $lib]
    }
}

# Row site of the PDK's standard cells
proc row_site {} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $::site]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $::site in the LEF"
}

# Design of a stage
proc load_design {input} {
    if {[file extension $input] eq ".v"} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_libraries $::corner
        read_verilog $input
        link_design $::design
    } else {
        read_libraries $::corner
        read_db $input
    }
    source $::platform_dir/setRC.tcl
}

# Strict SDC read
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} {
        error "$sdc: $message"
    }
    if {[regexp {WARNING|not found} $warnings]} {
        error "$sdc: a constraint matches nothing or is not understood"
    }
}

# Constraint check
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set problems [sta::redirect_string_end]
    if {[string trim $problems] ne ""} {
        puts $problems
        error "check_setup is not clean"
    }
}

# The repair stages leave scan_en free, which the functional SDC holds at 0, so that its
# fanout gets a buffer tree and the shift paths are timed.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]

    # The top's scan outputs are chain ends gated by scan_en, which the functional SDC makes
    # constant. With the enable free they would be timed at the clock period.
    set gated [get_pins -quiet scan_out_gate_*/A]
    if {[llength $gated]} {
        set_false_path -setup -through $gated
    }
}

# The enable switches only while shifting, where the shift SDCs leave it 4 ns of the 10 ns
# period in the tile and 6 ns at the top, and sign-off's shift mode times it into every SE and
# test-enable pin there. Timed at 889 ps, its fanout drew a chain of setup buffers in every
# repair stage, so the flow's sessions drop its setup check. Its hold check stays, and the
# functional SDCs give it the same hold budget (0 ns outside) as the shift SDCs.
proc relax_scan_enable {} {
    set_false_path -setup -from [get_ports scan_en]
}

# Supply connections
proc connect_supplies {} {
    global_connect
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
    }
}

# Utilization limit of repair
# repair_timing counts every instance against the whole core, macros too, and at the top the tiles
# and SRAMs alone fill about 79% of it. The limit is therefore 75% of the area that the macros leave
# free, plus the macros. With no macros (the tile) that is 75%.
proc repair_utilization {} {
    set block [ord::get_db_block]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set limit [expr {100.0 * ($macro_area + 0.75 * ($core_area - $macro_area)) / $core_area}]
    puts [format "repair limit %.2f%% of the core, macros %.0f um2 of %.0f um2" $limit $macro_area $core_area]
    return $limit
}

# Hold repair
# The platform bars every *xp* cell, the HB delay cells among them. One HB cell gives the delay of
# two to four BUFx2 at FF, so hold repair alone may use them, in the base flavour.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    if {![llength $delay_cells]} {
        error "no HB delay cells in the Liberty read"
    }
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}

proc save {name} {
    write_db $::build_dir/$name
}

# A level's own script for a stage, from flow/LEVEL or the folder that HOOK_DIR names
proc hook {name} {
    set folder [expr {[info exists ::env(HOOK_DIR)] ? $::env(HOOK_DIR) : "flow/$::level"}]
    set script $folder/$name.tcl
    if {[file exists $script]} {
        puts "sourcing $script"
        uplevel #0 [list source $script]
        return 1
    }
    return 0
}
