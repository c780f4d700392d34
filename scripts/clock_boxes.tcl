# Clock structure of the top as boxes for scripts/layout_image.py
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set handle [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $handle "die 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc kind_of {inst} {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    } elseif {[regexp {^clock_(root|trunk|centre|south|north|tap)} $name]} {
        return trunk
    } elseif {[string match clock_group_* $name]} {
        return group
    } elseif {[string match clock_* $name]} {
        return branch
    } elseif {[string match ICG* $cell]} {
        return gate
    } elseif {[string match clkbuf_* $name]} {
        return clkbuf
    }
    return ""
}

# Cells, with the clock cells drawn 3 um wide so that they show at this scale
set grow [ord::microns_to_dbu 1.5]
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq ""} {
        continue
    }
    set box [$inst getBBox]
    if {$kind eq "macro"} {
        puts $handle "macro 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $handle "$kind 0 [expr {$x - $grow}] [expr {$y - $grow}] [expr {$x + $grow}] [expr {$y + $grow}]"
    }
}

# Clock nets above the builder's leaves
# Each net is drawn as a horizontal and then a vertical run from its driver to every sink.
set half [ord::microns_to_dbu 0.3]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set kind [kind_of [$driver getInst]]
    if {$kind ni {trunk branch group}} {
        continue
    }
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        lassign [$iterm getAvgXY] found x1 y1
        puts $handle "wire 0 [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]"
        puts $handle "wire 0 [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]"
    }
}
close $handle
