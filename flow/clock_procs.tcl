# Clock procedures of both levels

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# Placed clock buffer on the input net, returning its output net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::clock_buffers $inst
    return $output
}

# Clock wire estimate of a level, in kohm and fF per um
# The tile's clock nets have no rule and are estimated as M5, the layer that its trees take
# (0.0193 kohm and 0.1716 fF per um from the platform). The estimate has one figure for every
# clock net, but the top's trunk carries a rule of twice the spacing and its other clock nets
# none (0.128 against 0.168 to 0.179 fF per um extracted on release 1.1.1's routed top). The top
# keeps the trunk's extracted resistance and takes the capacitance at which the estimate of
# release 1.1.1's tree stage gives its routed registers' mean: make clock-fit gave 0.1447 fF
# per um, and 0.145 puts the estimate 0.4 ps above the routed mean. With the trunk's own
# 0.1282 it came 18.6 ps early.
proc clock_wire_rc {} {
    if {$::level eq "top"} {
        return {0.0219 0.145}
    }
    return {0.0193 0.1716}
}

proc set_clock_wire_rc {} {
    if {$::level eq "top"} {
        lassign [clock_wire_rc] resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    } else {
        set_wire_rc -clock -layer M5
    }
}

proc reconnect {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Clock arrival at a macro's pin clk, {corner seconds} midway between early and late
# The namespace ::clock_arrival belongs to the sign-off command's SDC procedures
# (/opt/signoff/sdc.tcl), which every SDC of the flow reads.
proc macro_clock_arrival {instance clock} {
    if {![llength [get_pins -quiet $instance/clk]]} {
        error "$instance has no pin clk"
    }
    return [pin_clock_arrival $instance/clk $clock]
}

# Clock arrival at any pin, {corner seconds} midway between early and late
proc pin_clock_arrival {pin_name clock} {
    set pin [lindex [get_pins $pin_name] 0]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
        error "no arrival of $clock at $pin_name"
    }
    return [dict get $found $clock]
}

# Tile insertion delay in ps, the clock tree path of pin clk in the tile's Liberty
# The type is max_clock_tree_path or min_clock_tree_path.
proc tile_insertion {liberty type} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "$liberty does not give time in ps"
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$liberty has no pin clk"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set clock_group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $clock_group -> insertion]} {
        error "$liberty has no $type rise on pin clk"
    }
    return $insertion
}
