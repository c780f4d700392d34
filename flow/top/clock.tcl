# Clock trunk of the top, with the builder's trees below its taps
source flow/clock_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Late arrival at SS, in ps
proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks of the clock net
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set srams {}
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "fmb_tile"} {
        lappend tiles $iterm
    } elseif {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend flops $iterm
    }
}

# Each SRAM's clock comes through a gate of its own, which counts with the SRAM and not with
# the registers' gates.
set sram_gates {}
foreach iterm $gates {
    set output [[$iterm getInst] findITerm GCLK]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend srams [lindex $loads 0]
        dict set sram_gates [lindex $loads 0] $iterm
    }
}
set gates [lmap iterm $gates {expr {$iterm in [dict values $sram_gates] ? [continue] : $iterm}}]
puts "clock sinks: [llength $tiles] tiles, [llength $srams] SRAMs, [dict size $sram_gates] of them gated, [llength $gates] clock gates, [llength $flops] free registers"

# Channel between the SRAM columns
# The west column's pins face east and the east column's face west, so the channel lies
# between the two pin edges.
set west_edge 0
set east_edge [microns [[$block getDieArea] xMax]]
foreach iterm $srams {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "MY"} {
        set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    }
}
set channel_x [expr {($west_edge + $east_edge) / 2}]

# Tile pairs, by the height of their clock pins
set pair_heights {}
foreach iterm $tiles {
    lappend pair_heights [format %.2f [lindex [pin_xy $iterm] 1]]
}
set pair_heights [lsort -real -unique $pair_heights]
if {[llength $pair_heights] != 4} {
    error "expected four tile pairs, found clock pins at heights $pair_heights"
}
lassign $pair_heights pair0 pair1 pair2 pair3

# South band, below the lowest tile
set band_top [microns [[$block getDieArea] yMax]]
foreach iterm $tiles {
    set band_top [expr {min($band_top, [microns [[[$iterm getInst] getBBox] yMin]])}]
}
set band_y [expr {$band_top / 2}]
puts [format "channel at x %.2f um, tile pairs at %s um, south band below %.2f um" $channel_x $pair_heights $band_top]

# Trunk up the channel to the centre of the tile pairs
# The centre sits at the mean pair height, so that the split below it reaches every pair at
# the same depth. The south band's tap hangs from a third split beside the southern one,
# which puts the band's registers at the tiles' depth although the clock pin is beside them,
# and leaves the two tile splits equally loaded.
set centre_y [expr {($pair0 + $pair1 + $pair2 + $pair3) / 4}]
set south_y [expr {($pair0 + $pair1) / 2}]
set north_y [expr {($pair2 + $pair3) / 2}]

set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set net [clock_buffer clock_root $trunk_buffer $channel_x $band_y $clock_net]
set repeaters 2
for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$band_y + ($centre_y - $band_y) * $index / ($repeaters + 1)}]
    set net [clock_buffer clock_trunk_$index $trunk_buffer $channel_x $y $net]
}
set centre [clock_buffer clock_centre $trunk_buffer $channel_x $centre_y $net]
set south [clock_buffer clock_south $trunk_buffer $channel_x $south_y $centre]
set north [clock_buffer clock_north $trunk_buffer $channel_x $north_y $centre]
set band [clock_buffer clock_band $trunk_buffer $channel_x $south_y $centre]

# Taps
set taps {}
foreach height $pair_heights parent [list $south $south $north $north] index {0 1 2 3} {
    dict set taps $index [clock_buffer clock_tap_$index $trunk_buffer $channel_x $height $parent]
}
set band_tap_y [expr {($south_y + $band_y) / 2}]
dict set taps band [clock_buffer clock_tap_band $trunk_buffer $channel_x $band_tap_y $band]
set tap_heights [dict create 0 $pair0 1 $pair1 2 $pair2 3 $pair3 band $band_y]

proc nearest_tap {y} {
    global tap_heights band_top
    if {$y < $band_top} {
        return band
    }
    set best 0
    foreach key {1 2 3} {
        if {abs($y - [dict get $tap_heights $key]) < abs($y - [dict get $tap_heights $best])} {
            set best $key
        }
    }
    return $best
}

# Trunk wires
# The trunk's nets get twice the spacing. The global router routes a net with a rule ahead of
# the signal nets. Without one the trunk lost the channel's full M5 and M7 gcells to the SRAM
# buses and detoured (clock_trunk_1_clk, 80 um apart, took 116 um routed in 1.0.1). The width
# stays the minimum, because the PDK's width tables allow only 1 and 5 or more times it, and
# twice the width left about 40 RECTONLY faults on M3 to M5 after detailed routing.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^clock_(root|trunk|centre|south|north|band|tap)(_[0-9a-z]+)?_clk$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
if {$trunk_nets == 0} {
    error "no trunk nets for the rule clock_trunk"
}
puts "rule clock_trunk on $trunk_nets trunk nets"

# Each tile and each SRAM on a branch buffer of its own, in the channel beside its pin
# The tiles hang on the splits, one stage above the taps, because their own trees are deeper
# than the registers' trees below the taps. An SRAM's gate sits beside its branch buffer and
# takes the branch's input, so that the gate, not the buffer, joins the structure.
set branch_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set branches {}
set branch_inputs {}
foreach iterm [concat $tiles $srams] {
    lassign [pin_xy $iterm] x y
    # A location is a cell's lower-left corner and a BUFx12 is 0.9 um wide, so both branches
    # sit about 1 um inside the channel's edge.
    set x [expr {$x < $channel_x ? $west_edge + 1.0 : $east_edge - 2.0}]
    set name clock_[string map {\\ "" [ "" ] "" . _} [[$iterm getInst] getName]]
    if {$iterm in $tiles} {
        set parent [expr {$y < $centre_y ? $south : $north}]
    } else {
        set parent [dict get $taps [nearest_tap $y]]
    }
    if {[dict exists $sram_gates $iterm]} {
        set gate [dict get $sram_gates $iterm]
        reconnect [list $iterm] [clock_buffer $name $branch_buffer $x $y [$iterm getNet]]
        set gate_x [expr {$x < $channel_x ? $x + 1.5 : $x - 1.5}]
        [$gate getInst] setLocation [dbu $gate_x] [dbu $y]
        reconnect [list $gate] $parent
        dict set branch_inputs $iterm $gate
    } else {
        reconnect [list $iterm] [clock_buffer $name $branch_buffer $x $y $parent]
        dict set branch_inputs $iterm [[$block findInst $name] findITerm A]
    }
    dict set branches $iterm $name
}

# Centre between the splits
# The band's split hangs beside the southern one, so the southern half of the centre's net
# carries two inputs and the northern one; at the mean pair height the southern split came 3.7
# ps after the northern one (release 1.1.1, estimate and routed alike). The centre moves south
# until the two splits' estimates agree, in at most three steps of the measured slope.
set_propagated_clock [all_clocks]
set centre_inst [$block findInst clock_centre]
proc split_difference {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    return [expr {[arrival clock_south/A] - [arrival clock_north/A]}]
}
set difference [split_difference]
set shift 0.0
set slope ""
for {set step 1} {$step <= 3 && abs($difference) > 0.3} {incr step} {
    if {$slope eq ""} {
        set trial -4.0
    } else {
        set trial [expr {-$difference / $slope}]
    }
    set shift [expr {$shift + $trial}]
    $centre_inst setLocation [dbu $channel_x] [dbu [expr {$centre_y + $shift}]]
    set new_difference [split_difference]
    set slope [expr {($new_difference - $difference) / $trial}]
    set difference $new_difference
}
puts [format "centre %.1f um from the mean pair height: splits %.1f ps apart at SS" $shift $difference]

# Clock gates at the centroid of the registers they drive, first on their nearest tap
set gated {}
foreach iterm $gates {
    set inst [$iterm getInst]
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink getInst] ne $inst} {
            lappend sinks $sink
        }
    }
    dict set gated $iterm $sinks
    lassign [centroid $sinks] x y
    $inst setLocation [dbu $x] [dbu $y]
    reconnect [list $iterm] [dict get $taps [nearest_tap $y]]
}

# Free registers in groups, one for each tap, each with a root at its centroid
set groups {}
foreach iterm $flops {
    dict lappend groups [nearest_tap [lindex [pin_xy $iterm] 1]] $iterm
}
set tree_nets {}
dict for {key sinks} $groups {
    lassign [centroid $sinks] x y
    set net [clock_buffer clock_group_$key $branch_buffer $x $y [dict get $taps $key]]
    reconnect $sinks $net
    lappend tree_nets [$net getName]
    puts [format "register group %s: %d registers, root at (%.1f, %.1f)" $key [llength $sinks] $x $y]
}
foreach iterm $gates {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

# Trees below the group roots and the gates
detailed_placement
clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The tiles' registers set the target. Buffer stages between a register group's tap and its
# root bring the group's registers within half a stage of the target. A clock gate,
# whose own delay is its cell and its tree, goes on the net of its group where its registers
# meet the target, and an SRAM's branch likewise, with stages of its own where no net is late
# enough.
proc clock_drivers {x y reach pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {abs([microns $inst_x] - $x) + abs([microns $inst_y] - $y) <= $reach} {
            lappend found $inst
        }
    }
    return $found
}

# The wire from a new driver is estimated from its length with the estimate's clock wire
# values (kohm and fF per um), into a 2 fF load.
# With a fast own delay and target, midway at FF, a net is judged by the larger miss of the
# two corners, since a long wire keeps its delay at FF where cells speed up.
proc attach {input own target reach pattern {fast {}}} {
    lassign [clock_wire_rc] resistance capacitance
    set load 2.0
    lassign [pin_xy $input] x y
    set best ""
    set best_miss 1e9
    foreach driver [clock_drivers $x $y $reach $pattern] {
        lassign [$driver getLocation] driver_x driver_y
        set length [expr {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y)}]
        set wire [expr {$resistance * $length * (0.5 * $capacitance * $length + $load)}]
        set time [expr {[arrival [$driver getName]/Y] + $wire + $own}]
        set miss [expr {abs($time - $target)}]
        if {[llength $fast]} {
            lassign $fast fast_own fast_target
            set fast_time [expr {[dict get [arrivals [$driver getName]/Y] FF] + $wire + $fast_own}]
            set miss [expr {max($miss, abs($fast_time - $fast_target))}]
        }
        if {$miss < $best_miss} {
            set best $driver
            set best_miss $miss
            set best_time $time
        }
    }
    if {$best eq ""} {
        error "no clock net within $reach um of [iterm_name $input]"
    }
    reconnect [list $input] [[$best findITerm Y] getNet]
    return [list [$best getName] [expr {$best_time - $target}]]
}

# Buffer stages ahead of a branch's input until its sinks come within half a stage of the target
proc add_stages {name input sinks target} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    lassign [pin_xy $input] x y
    # The first guess is one BUFx12 stage at SS. No branch here needs more than six stages.
    set stages 0
    set stage_delay 30.0
    while 1 {
        set early [expr {$target - [mean_arrival $sinks]}]
        if {$early < $stage_delay / 2} {
            break
        }
        if {$stages == 6} {
            puts [format "%s: stopped at six stages, still %.1f ps early" $name $early]
            break
        }
        incr stages
        set before [mean_arrival $sinks]
        set output [clock_buffer ${name}_stage_$stages $master [expr {$x - 1.0 * $stages}] $y [$input getNet]]
        reconnect [list $input] $output
        estimate_parasitics -placement
        set stage_delay [expr {[mean_arrival $sinks] - $before}]
    }
    return $stages
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival [iterm_name $iterm]]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Tiles
# A tile's registers come after its pin by its insertion delay from its Liberty, the latest
# register at SS and the earliest at FF. The tiles' tree scales less from SS to FF than the
# top's trunk and register trees, so the top's registers are aimed between the two corners:
# at the mean M with T(SS) - M = r M - T(FF), where T is the tiles' registers and r the
# free registers' FF to SS ratio on the built trees, with arrivals midway between early and
# late as the port budgets count them. The attachments below use late arrivals, so the aim
# takes the SDC's late derate.
proc arrivals {pin_name} {
    return [dict map {corner seconds} [pin_clock_arrival $pin_name clk] {expr {$seconds * 1e12}}]
}

proc mean_arrivals {iterms} {
    set totals {SS 0.0 FF 0.0}
    foreach iterm $iterms {
        dict for {corner time} [arrivals [iterm_name $iterm]] {
            dict set totals $corner [expr {[dict get $totals $corner] + $time}]
        }
    }
    return [dict map {corner total} $totals {expr {$total / [llength $iterms]}}]
}

set handle [open $::env(FUNC_SDC)]
set sdc [read $handle]
close $handle
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $sdc -> late_derate]} {
    error "$::env(FUNC_SDC) has no late cell derate of the whole design"
}
sta::worst_slack_cmd max
set tile_liberty [lsearch -inline $::env(MACRO_LIBS) */fmb_tile_SS.lib]
set pins [mean_arrivals $tiles]
set tiles_slow [expr {[dict get $pins SS] + [tile_insertion $tile_liberty max_clock_tree_path]}]
set tiles_fast [expr {[dict get $pins FF] + [tile_insertion [string map {_SS.lib _FF.lib} $tile_liberty] min_clock_tree_path]}]
set free_pins {}
dict for {key sinks} $groups {
    lappend free_pins {*}$sinks
}
set free [mean_arrivals $free_pins]
set ratio [expr {[dict get $free FF] / [dict get $free SS]}]
set aim [expr {($tiles_slow + $tiles_fast) / (1.0 + $ratio)}]
set target [expr {$late_derate * $aim}]
puts [format "target %.1f ps at SS, late: the top's registers at %.1f ps between the tiles' %.1f ps at SS and %.1f ps at FF, with a ratio of %.3f" \
    $target $aim $tiles_slow $tiles_fast $ratio]

# Register groups
dict for {key sinks} $groups {
    set input [[$block findInst clock_group_$key] findITerm A]
    set stages [add_stages clock_group_$key $input $sinks $target]
    puts [format "register group %s: %d stages below its tap, %.1f ps" $key $stages [mean_arrival $sinks]]
}

# Gates
# A gate that finds no net within half a stage of the target in 60 um may reach 120 um. The
# band's gates, whose registers capture the stream inputs, sit far from the band's early nets,
# and on the nearest ones their registers came 40 ps late, which cost the inputs hold buffers.
set tree_nodes {^clock_(root|trunk|centre|south|north|band|tap|group)|^clkbuf_.*clock_group}
set fast_target [expr {$ratio * $aim}]
dict for {iterm sinks} $gated {
    set own [expr {[mean_arrival $sinks] - [arrival [iterm_name $iterm]]}]
    set fast [list [expr {[dict get [mean_arrivals $sinks] FF] - [dict get [arrivals [iterm_name $iterm]] FF]}] $fast_target]
    lassign [attach $iterm $own $target 60 $tree_nodes $fast] driver miss
    if {abs($miss) > 15.0} {
        lassign [attach $iterm $own $target 120 $tree_nodes $fast] driver miss
    }
    puts [format "%s: %.1f ps below its pin, on %s (%+.1f ps)" [[$iterm getInst] getName] $own $driver $miss]
}
estimate_parasitics -placement

# SRAMs at the mean of the registers that drive their inputs and take their outputs
# An SRAM's branch goes on the net within 80 um, trunk or register tree, that comes nearest
# that mean. Stages go ahead of it only where every such net is too early.
set sram_targets {}
foreach iterm $srams {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set registers {}
    foreach end [find_timing_paths -to $inputs -path_delay max -corner SS -group_path_count 10000 -endpoint_path_count 4] {
        set start [lindex [[$end path] pins] end]
        dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
    foreach end [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -corner SS -group_path_count 10000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_cells -of_objects [$end pin]]] 1
    }
    set clock_pins {}
    foreach name [dict keys $registers] {
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin]} {
            lappend clock_pins $clock_pin
        }
    }
    if {![llength $clock_pins]} {
        puts "[$inst getName]: no register paths, so its branch stays on its tap"
        continue
    }
    set total 0.0
    foreach clock_pin $clock_pins {
        set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
    }
    dict set sram_targets $iterm [list [expr {$total / [llength $clock_pins]}] [llength $clock_pins]]
}

dict for {iterm goal} $sram_targets {
    lassign $goal sram_target count
    set input [dict get $branch_inputs $iterm]
    set own [expr {[arrival [iterm_name $iterm]] - [arrival [iterm_name $input]]}]
    lassign [attach $input $own $sram_target 80 $tree_nodes] driver miss
    # Where every net within 80 um is early by more than half a stage, as in the north, the
    # branch takes a longer wire to a later net before stages are added (release 1.1 gave the two
    # northern SRAMs four and three stages in series on clock_tap_3).
    if {$miss < -15.0} {
        lassign [attach $input $own $sram_target 200 $tree_nodes] driver miss
    }
    # A wire over 60 um hangs on a buffer of its own beside its driver, with the driver's input,
    # so that it loads no register tree. On release 1.1.1's tree the four SRAM wires on
    # register group 2's second stage (up to 200 um) made that net 8 ps slower routed than its
    # estimate and group 2's registers the latest of the top (470 ps at SS).
    set driver_inst [$block findInst $driver]
    lassign [$driver_inst getLocation] driver_x driver_y
    lassign [pin_xy $input] input_x input_y
    set length [expr {abs([microns $driver_x] - $input_x) + abs([microns $driver_y] - $input_y)}]
    if {$length > 60.0} {
        set feed [clock_buffer [dict get $branches $iterm]_feed $branch_buffer \
            [expr {[microns $driver_x] + 1.0}] [microns $driver_y] [[$driver_inst findITerm A] getNet]]
        reconnect [list $input] $feed
        set driver [dict get $branches $iterm]_feed
        puts [format "%s: %.0f um wire on a feed buffer beside %s" [[$iterm getInst] getName] $length [$driver_inst getName]]
    }
    estimate_parasitics -placement
    puts [format "%s: %.1f ps against %.1f ps, the mean of %d registers, on %s" \
        [[$iterm getInst] getName] [arrival [iterm_name $iterm]] $sram_target $count $driver]
}
dict for {iterm goal} $sram_targets {
    set branch [dict get $branches $iterm]
    set stages [add_stages $branch [dict get $branch_inputs $iterm] [list $iterm] [lindex $goal 0]]
    if {$stages} {
        puts [format "%s: %d stages, %.1f ps" [[$iterm getInst] getName] $stages [arrival [iterm_name $iterm]]]
    }
}
estimate_parasitics -placement

# A gate's input on the net, among its own and the four within reach whose drivers' estimate
# comes nearest the target, that brings its registers nearest the target once the net is
# estimated with the gate on it. The lumped wire of attach leaves out the wire that the net's
# other sinks share: judged by attach alone, the feeder's weight gate stayed on a net where its
# registers came 27 ps after the target.
proc attach_measured {input sinks target reach pattern} {
    lassign [pin_xy $input] x y
    set own [expr {[mean_arrival $sinks] - [arrival [iterm_name $input]]}]
    lassign [clock_wire_rc] resistance capacitance
    set guesses {}
    foreach driver [clock_drivers $x $y $reach $pattern] {
        lassign [$driver getLocation] driver_x driver_y
        set length [expr {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y)}]
        set wire [expr {$resistance * $length * (0.5 * $capacitance * $length + 2.0)}]
        set time [expr {[arrival [$driver getName]/Y] + $wire + $own}]
        lappend guesses [list [[$driver findITerm Y] getNet] [expr {abs($time - $target)}]]
    }
    set nets [list [$input getNet]]
    foreach guess [lsort -real -index 1 $guesses] {
        if {[lindex $guess 0] ni $nets && [llength $nets] < 5} {
            lappend nets [lindex $guess 0]
        }
    }
    set best ""
    set best_miss 1e9
    foreach net $nets {
        reconnect [list $input] $net
        estimate_parasitics -placement
        set miss [expr {abs([mean_arrival $sinks] - $target)}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    reconnect [list $input] $best
    estimate_parasitics -placement
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$best getName]
}

# Gates again, with every load on its net
# Each gate was attached on arrivals read before the gates and SRAM branches after it joined
# their nets (runs/top-cts-04.rst). On release 1.1's tree the feeder's projection and weight
# gates' registers ended 32 and 28 ps before the registers' mean, and the first gate of readout
# lane 0 25 ps after it; routed, they set the spread of 54.8 ps. The gates are judged against
# the registers' own mean, since the spread is taken from it. A gate whose registers come more
# than 10 ps after it is attached again within 120 um, by attach_measured, which keeps it where
# it is unless another net comes nearer; one more than half a stage (15 ps) before it takes
# stages ahead of it, since no net is earlier than its own tap. A move changes the loads of two
# nets, so the pass is repeated, three times at most.
set registers $free_pins
dict for {iterm sinks} $gated {
    lappend registers {*}$sinks
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set reference [mean_arrival $registers]
    set late {}
    set early {}
    dict for {iterm sinks} $gated {
        set miss [expr {[mean_arrival $sinks] - $reference}]
        if {$miss > 10.0} {
            lappend late $iterm
        } elseif {$miss < -15.0} {
            lappend early $iterm
        }
    }
    puts [format "gates again, pass %d: registers' mean %.1f ps, %d late, %d early" $pass $reference [llength $late] [llength $early]]
    if {![llength $late] && ![llength $early]} {
        break
    }
    foreach iterm $late {
        set sinks [dict get $gated $iterm]
        set before [mean_arrival $sinks]
        set driver [attach_measured $iterm $sinks $reference 120 $tree_nodes]
        puts [format "%s: late, %.1f ps, attached again on %s, %.1f ps" [[$iterm getInst] getName] $before $driver [mean_arrival $sinks]]
    }
    foreach iterm $early {
        set sinks [dict get $gated $iterm]
        set before [mean_arrival $sinks]
        set name clock_[string map {\\ "" [ "" ] "" . _} [[$iterm getInst] getName]]_$pass
        set stages [add_stages $name $iterm $sinks $reference]
        puts [format "%s: early, %.1f ps, %d stages ahead of it, %.1f ps" [[$iterm getInst] getName] $before $stages [mean_arrival $sinks]]
    }
}
estimate_parasitics -placement
