# Top macro placement

source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
proc fmb_geometry {name} {
    return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}
set spine_left [fmb_geometry fmb_spine_left]
set spine_right [fmb_geometry fmb_spine_right]
set channel_left [fmb_geometry fmb_channel_left]
set channel_right [fmb_geometry fmb_channel_right]
set stack_bottom [fmb_geometry fmb_stack_bottom]
set tile_pitch [fmb_geometry fmb_tile_pitch]
set sram_gap [fmb_geometry fmb_sram_gap]
set sram_grid [fmb_geometry fmb_sram_grid]

# Edge that carries a master's signal pins in R0
proc fmb_pin_edge {master} {
    set width [$master getWidth]
    set west 0
    set east 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getMPins] {
            set box [$pin getBBox]
            if {[$box xMin] == 0} {
                incr west
            } elseif {[$box xMax] == $width} {
                incr east
            }
        }
    }
    if {$west > 0 && $east == 0} {
        return west
    }
    if {$east > 0 && $west == 0} {
        return east
    }
    error "macros: [$master getName] has signal pins on both or neither vertical edge"
}

# Orientation that turns a master's pin edge to the given side
proc fmb_facing {master side} {
    return [expr {[fmb_pin_edge $master] eq $side ? "R0" : "MY"}]
}

# place_macro snaps a mirrored copy's pins to the tracks, and we report only the moves.
proc fmb_place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set moved_x [expr {[ord::dbu_to_microns [$box xMin]] - $x}]
    set moved_y [expr {[ord::dbu_to_microns [$box yMin]] - $y}]
    if {abs($moved_x) > 0.0005 || abs($moved_y) > 0.0005} {
        puts [format "macros: %s moved by (%.3f, %.3f) um onto the tracks" [$inst getName] $moved_x $moved_y]
    }
}

# Tiles
# Tiles 0 to 3 go up the west side and 4 to 7 up the east side, pin edge to the spine.
set tiles [fmb_tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    set y [expr {$stack_bottom + ($index % 4) * $tile_pitch}]
    if {$index < 4} {
        fmb_place $inst [expr {$spine_left - $tile_width}] $y [fmb_facing $tile_master east]
    } else {
        fmb_place $inst $spine_right $y [fmb_facing $tile_master west]
    }
}

# SRAM columns
# Stacked outwards from the feeder in the specification's order (section Floorplan)
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set stack_height [expr {3 * $tile_pitch + $tile_height}]
set feeder_y [expr {$stack_bottom + $stack_height / 2}]
lassign [fmb_srams row] row0 row1 row2 row3
lassign [fmb_srams expansion] expansion0 expansion1 expansion2 expansion3
lassign [fmb_srams projection] projection0 projection1
set scale [lindex [fmb_srams scale] 0]
set columns [list \
    west [list $scale $row0 $row1] [list $row2 $row3] \
    east [list $expansion0 $expansion1 $projection0] [list $projection1 $expansion2 $expansion3]]

foreach {side lower upper} $columns {
    set top [expr {floor(($feeder_y - $sram_gap / 2) / $sram_grid + 1e-9) * $sram_grid}]
    foreach inst [lreverse $lower] {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set y [expr {floor(($top - [ord::dbu_to_microns [$master getHeight]]) / $sram_grid + 1e-9) * $sram_grid}]
        if {$side eq "west"} {
            fmb_place $inst [expr {$channel_left - $width}] $y [fmb_facing $master east]
        } else {
            fmb_place $inst $channel_right $y [fmb_facing $master west]
        }
        set top [expr {$y - $sram_gap}]
    }

    set bottom [expr {floor(($feeder_y - $sram_gap / 2) / $sram_grid + 1e-9) * $sram_grid + $sram_gap}]
    foreach inst $upper {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        if {$side eq "west"} {
            fmb_place $inst [expr {$channel_left - $width}] $bottom [fmb_facing $master east]
        } else {
            fmb_place $inst $channel_right $bottom [fmb_facing $master west]
        }
        set bottom [expr {ceil(($bottom + [ord::dbu_to_microns [$master getHeight]] + $sram_gap) / $sram_grid - 1e-9) * $sram_grid}]
    }

    set boxes [lmap inst [concat $lower $upper] {$inst getBBox}]
    set column_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    set column_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    if {$column_bottom < $stack_bottom || $column_top > $stack_bottom + $stack_height} {
        error "macros: the $side SRAM column does not fit beside the tiles"
    }
}

# Halos and rows
# The halo only keeps cells off the macro pins, because the channel must hold the hold buffers of
# every SRAM input. A tile's halo reaches over the channel to the tile above, so that the grid
# leaves no piece of its cell grid there.
set halo 1.08
set halo_dbu [ord::microns_to_dbu $halo]
set channel_dbu [expr {[ord::microns_to_dbu $tile_pitch] - [$tile_master getHeight]}]
foreach inst $tiles {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu [expr {max($halo_dbu, $channel_dbu)}]
}
foreach inst [concat [fmb_srams row] [fmb_srams expansion] [fmb_srams projection] [fmb_srams scale]] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo
set ::rows_cut 1

# Keep-outs
# A keep-out is a hard blockage with its rows taken out, so that no tap lands there either.
proc fmb_keep_out {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] left bottom right top
    odb::dbBlockage_create $block $left $bottom $right $top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set site [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        set before [expr {max(0, ($left - $origin_x) / $spacing)}]
        set after_start [expr {($right - $origin_x + $spacing - 1) / $spacing}]
        odb::dbRow_destroy $row
        if {$before > 0} {
            odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $before $spacing
        }
        if {$after_start < $sites} {
            odb::dbRow_create $block ${name}_b $site [expr {$origin_x + $after_start * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $after_start}] $spacing
        }
    }
}

# SRAM columns and access strips
# A column's keep-out reaches the end of the tile stack when less than two strap pitches remain.
# Cells there would hang on rails far from any strap, since the SRAMs' grid cuts the straps.
set strap_gap [expr {2 * $strap_pitch}]
foreach {side lower upper} $columns {
    set boxes [lmap inst [concat $lower $upper] {$inst getBBox}]
    set bottom [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] - $halo}]
    set top [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + $halo}]
    if {$bottom - $stack_bottom < $strap_gap} {
        set bottom $stack_bottom
    }
    if {$stack_bottom + $stack_height - $top < $strap_gap} {
        set top [expr {$stack_bottom + $stack_height}]
    }
    if {$side eq "west"} {
        fmb_keep_out $spine_left $bottom [expr {$channel_left + $halo}] $top
    } else {
        fmb_keep_out [expr {$channel_right - $halo}] $bottom $spine_right $top
    }
}

# Channels between tiles
set core [$block getCoreArea]
for {set index 0} {$index < 3} {incr index} {
    set bottom [expr {$stack_bottom + $index * $tile_pitch + $tile_height}]
    set top [expr {$stack_bottom + ($index + 1) * $tile_pitch}]
    fmb_keep_out [ord::dbu_to_microns [$core xMin]] $bottom $spine_left $top
    fmb_keep_out $spine_right $bottom [ord::dbu_to_microns [$core xMax]] $top
}
