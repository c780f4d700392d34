# A level's Liberty against the timing of its routed database, at one corner
# CORNER=SS openroad -exit -no_init -no_splash scripts/liberty_check.tcl, with the environment of make
# LIBERTY, SPEF and REPORT may name other files than the views, 6_final.spef and the views' report.
source flow/common.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set liberty [setting LIBERTY $::build_dir/views/${::design}_$::corner.lib]
set spef [setting SPEF $::build_dir/6_final.spef]
set report [setting REPORT $::build_dir/views/liberty_check_$::corner.txt]
set tolerance_ps [setting TOLERANCE_PS 2.0]

proc fail {message} {
    puts "liberty_check $::level $::corner FAIL: $message"
    exit 1
}

foreach path [list $liberty $spef $::build_dir/6_final.odb $::env(FUNC_SDC)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# Liberty reader
# Only the groups and attributes that write_timing_model writes are known. Anything left over
# after tokenizing stops the check, so that a table is never skipped unread.
proc read_arcs {path cell} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    set token {(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;}
    regsub -all $token $text {} rest
    regsub -all {\s+} [string trim $rest] " " rest
    if {$rest ne ""} {
        fail "$path: cannot read '[string range $rest 0 60]'"
    }

    set arcs {}
    set stack {}
    foreach {match group argument close name value complex list} [regexp -all -inline $token $text] {
        if {$group ne ""} {
            lappend stack [list $group [string trim $argument {" }]]
            if {$group eq "timing"} {
                set timing [dict create related_pin "" timing_type "" tables {}]
            } elseif {$group in {cell_rise cell_fall rise_constraint fall_constraint}} {
                set table [dict create index {} values {}]
            }
            continue
        }
        set in_cell [expr {[lsearch -exact $stack [list cell $cell]] >= 0}]
        set pin [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
        set context [lindex $stack end 0]
        if {$close ne ""} {
            set stack [lrange $stack 0 end-1]
            if {!$in_cell} continue
            if {$context in {cell_rise cell_fall rise_constraint fall_constraint}} {
                dict set timing tables $context $table
            } elseif {$context eq "timing"} {
                set key [list $pin [dict get $timing timing_type]]
                if {[dict exists $arcs $key]} {
                    fail "$path: two $key arcs"
                }
                dict set arcs $key $timing
            }
        } elseif {$in_cell && $name ne "" && $context eq "timing" && $name in {related_pin timing_type}} {
            dict set timing $name [string trim $value {" }]
        } elseif {$in_cell && $complex in {index_1 values} && [lindex $stack end-1 0] eq "timing"} {
            set numbers [lmap number [split [string map {\" {}} $list] ,] {string trim $number}]
            dict set table [expr {$complex eq "index_1" ? "index" : "values"}] $numbers
        }
    }
    if {![dict size $arcs]} {
        fail "$path: no timing arcs of cell $cell"
    }
    return $arcs
}

# Value of one table, linear between its loads and beyond its ends
proc table_value {arcs pin type table {load 0.0}} {
    if {![dict exists $arcs [list $pin $type] tables $table]} {
        fail "$::liberty: $pin has no $type $table"
    }
    set index [dict get $arcs [list $pin $type] tables $table index]
    set values [dict get $arcs [list $pin $type] tables $table values]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        fail "$::liberty: $pin $type $table is not a table over one load axis"
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
        incr segment
    }
    lassign [lrange $index $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs [read_arcs $liberty $::design]

# Routed level, the SDC as the views read it
load_design $::build_dir/6_final.odb
set ::clock_tree_built 1
set ::abstract_views 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
if {[regexp {Warning|Error} $messages]} {
    puts $messages
    fail "$spef does not match the database"
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Internal clock latency of the macros below the level: the clock tree paths of each macro
# Liberty that has them, by master and pin (rise, in ps). A macro without them has none.
proc macro_clock_trees {} {
    set trees {}
    foreach lib $::env(MACRO_LIBS) {
        set path [string map [list _SS.lib _$::corner.lib] $lib]
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![string match *clock_tree_path* $text]} continue
        if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
            fail "$path: its time unit is not 1ps"
        }
        if {![regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
            fail "$path: no cell"
        }
        set arcs [read_arcs $path $cell]
        foreach key [dict keys $arcs] {
            lassign $key pin type
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                dict set trees $cell $pin $type [table_value $arcs $pin $type cell_rise]
            }
        }
    }
    return $trees
}
set clock_trees [macro_clock_trees]

# Clock at every sink, the macros' clock pins too, and the mean of the level's own registers
# write_timing_model's clock tree paths are the arrival at the sink whose whole latency is the
# least (the most): its arrival plus the internal latency that a macro's Liberty gives its clock
# pin. get_property gives arrivals in the Liberty's unit, ps. A tile's clock pin can therefore
# have the earliest arrival without the least latency.
proc clock_figures {} {
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        set inner_early 0.0
        set inner_late 0.0
        if {[dict exists $::clock_trees $master $port]} {
            foreach type {min_clock_tree_path max_clock_tree_path} {
                if {![dict exists $::clock_trees $master $port $type]} {
                    fail "$master/$port has a clock tree path without $type"
                }
            }
            set inner_early [expr {[dict get $::clock_trees $master $port min_clock_tree_path]}]
            set inner_late [expr {[dict get $::clock_trees $master $port max_clock_tree_path]}]
        }
        set early_latency [expr {$early + $inner_early}]
        set late_latency [expr {$late + $inner_late}]
        if {$earliest eq "" || $early_latency < [lindex $earliest 2]} {
            set earliest [list $early [get_full_name $pin] $early_latency]
        }
        if {$latest eq "" || $late_latency > [lindex $latest 2]} {
            set latest [list $late [get_full_name $pin] $late_latency]
        }
    }
    if {$earliest eq ""} {
        fail "the clock reaches no register"
    }
    return [list $earliest $latest [mean_clock_arrival clk]]
}

# The block's own share of the worst port path, as write_timing_model defines it: for an input
# the setup or hold value that the port needs against the clock pin, for an output the arrival
# after the clock pin's edge. A path from an input port straight to an output port (scan_en
# through the top's scan_out gates) has no clock arc, so it is passed over and not compared.
proc port_path {from to side} {
    set options [list -path_delay $side -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    if {$from ne ""} {
        lappend options -from $from
    } else {
        lappend options -to $to
    }
    set path_end ""
    foreach candidate [find_timing_paths {*}$options] {
        set start_pin [[[$candidate path] start_path] pin]
        if {![$start_pin is_top_level_port] || ![[$candidate pin] is_top_level_port]} {
            set path_end $candidate
            break
        }
    }
    if {$path_end eq ""} {
        fail "no $side path [expr {$from ne "" ? "from" : "to"}] [get_full_name [lindex [concat $from $to] 0]]"
    }
    set start [[$path_end path] start_path]
    set arrival [ps [$path_end data_arrival_time]]
    set slack [ps [$path_end slack]]
    if {$from ne ""} {
        set port [get_full_name [$start pin]]
        set edge [$start edge]
        set delay [expr {$arrival - [ps [$start arrival]]}]
        set clock [ps [$path_end target_clk_delay]]
        set check [ps [$path_end margin]]
        set value [expr {$side eq "max" ? $delay + $check - $clock : $clock - $delay + $check}]
    } else {
        set port [get_full_name [$path_end pin]]
        set edge [$path_end end_transition]
        set value $arrival
    }
    set register [expr {$from ne "" ? [$path_end pin] : [$start pin]}]
    return [dict create port $port edge $edge value $value slack $slack end [get_full_name $register]]
}

proc measure {} {
    lassign [clock_figures] earliest latest mean
    set figures [dict create earliest $earliest latest $latest mean $mean]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach {name from to side} [list setup $inputs {} max hold $inputs {} min late {} $outputs max early {} $outputs min] {
        if {[dict exists $::ports $name]} {
            set port [get_ports [dict get $::ports $name]]
            set from [expr {$from ne "" ? $port : ""}]
            set to [expr {$to ne "" ? $port : ""}]
        }
        dict set figures $name [port_path $from $to $side]
    }
    return $figures
}

# First as signed off with OCV, then without derates, as the Liberty was written. The ports are
# the worst of the first pass, and the second measures the same ones.
set ports {}
set derated [measure]
foreach name {setup hold late early} {
    dict set ports $name [dict get $derated $name port]
}
unset_timing_derate
set nominal [measure]

# Liberty against the timing
set rows {}
set failures 0
proc row {check port edge liberty nominal derated slack end {judged 1}} {
    set difference [expr {$liberty - $nominal}]
    set verdict [expr {!$judged ? "info" : abs($difference) <= $::tolerance_ps ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    lappend ::rows [format "%-13s %-14s %-4s %9.2f %9.2f %8.2f %9.2f %8s %-4s %s" \
        $check $port $edge $liberty $nominal $difference $derated $slack $verdict $end]
}

foreach {name type} {earliest min_clock_tree_path latest max_clock_tree_path} {
    lassign [dict get $nominal $name] time pin latency
    row "clock $name" clk rise [table_value $arcs clk $type cell_rise] $time [lindex [dict get $derated $name] 0] - \
        [format "%s, latency %.2f" $pin $latency]
}
lappend rows [format "%-13s %-14s %-4s %9s %9.2f %8s %9.2f %8s %-4s %s" \
    "clock mean" clk rise - [dict get $nominal mean] - [dict get $derated mean] - info "the level's own registers"]

foreach {name type} {setup setup_rising hold hold_rising} {
    set path [dict get $nominal $name]
    set table [expr {[dict get $path edge] eq "^" ? "rise_constraint" : "fall_constraint"}]
    row "input $name" [dict get $path port] [dict get $path edge] \
        [table_value $arcs [dict get $path port] $type $table] [dict get $path value] \
        [dict get $derated $name value] [format %.2f [dict get $derated $name slack]] [dict get $path end]
}

foreach {name judged} {late 1 early 0} {
    set path [dict get $nominal $name]
    set port [get_ports [dict get $path port]]
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    set table [expr {[dict get $path edge] eq "^" ? "cell_rise" : "cell_fall"}]
    row "output $name" [dict get $path port] [dict get $path edge] \
        [table_value $arcs [dict get $path port] rising_edge $table $load] [dict get $path value] \
        [dict get $derated $name value] [format %.2f [dict get $derated $name slack]] [dict get $path end] $judged
}

# Report
set header [format "%-13s %-14s %-4s %9s %9s %8s %9s %8s %-4s %s" \
    check port edge liberty nominal "lib-nom" "with OCV" slack "" "register or sink"]
set verdict [expr {$failures ? "FAIL: $failures of the Liberty's values differ by more than $tolerance_ps ps" : \
    "PASS: the Liberty's values are within $tolerance_ps ps"}]
set text [join [concat [list "$::design $::corner, $liberty against $spef (ps)" $header] $rows \
    [list "liberty_check $::level $::corner $verdict"]] \n]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle $text
close $handle
puts $text
if {$failures} {
    exit 1
}
