# Top floorplan

source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set row_site [row_site]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]

# Tiles
set tiles [fmb_tiles]
if {[llength $tiles] != 8} {
    error "floorplan: expected 8 fmb_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
if {$tile_height <= $tile_width} {
    error "floorplan: the tile must stand upright with its pins on a long edge"
}

# Measured areas
# Flops count as their scan twins, which the scan stage puts in before placement.
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {$master ne $tile_master} {
        set sram_area [expr {$sram_area + $area}]
    }
}

# SRAM columns
proc fmb_column_size {insts} {
    set width 0.0
    set height 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [expr {max($width, [ord::dbu_to_microns [$master getWidth]])}]
        set height [expr {$height + [ord::dbu_to_microns [$master getHeight]]}]
    }
    return [list $width $height [llength $insts]]
}
lassign [fmb_column_size [concat [fmb_srams row] [fmb_srams scale]]] west_width west_height west_count
lassign [fmb_column_size [concat [fmb_srams expansion] [fmb_srams projection]]] east_width east_height east_count
if {$west_count != 5 || $east_count != 6} {
    error "floorplan: expected 5 SRAMs in the west column and 6 in the east, found $west_count and $east_count"
}
set sram_width [expr {max($west_width, $east_width)}]

# Busiest cut
# The groups are those of the specification (section Busiest cut).
proc fmb_pins {master pattern} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND CLOCK} && [string match $pattern [$term getName]]} {
            incr count
        }
    }
    return $count
}
proc fmb_used_pins {inst pattern} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match $pattern [[$iterm getMTerm] getName]] && $net ne "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# Tile trunk
# The broadcast buses cross the cut once, the own buses once for each of the four upper tiles.
set own_pins 0
foreach pattern {ex_act* rd_data* scan_in* scan_out*} {
    incr own_pins [fmb_pins $tile_master $pattern]
}
set broadcast_pins [expr {[fmb_pins $tile_master *] - [fmb_pins $tile_master clk] - $own_pins}]
set trunk_nets [expr {$broadcast_pins + 4 * $own_pins}]

# Channel buses
# A bank written across the cut also takes its ce_in and we_in. The control count is an estimate.
set row_bank [lindex [fmb_srams row] 0]
set expansion_bank [lindex [fmb_srams expansion] 0]
set projection_bank [lindex [fmb_srams projection] 0]
set scale_table [lindex [fmb_srams scale] 0]
set address [fmb_pins [$row_bank getMaster] addr_in*]
set enables 2
set row_banks_written 2
set east_banks_written 3
set control_nets 80
set channel_nets [expr {
    [fmb_used_pins $row_bank wd_in*] + $address + $row_banks_written * $enables +
    [fmb_used_pins $row_bank rd_out*] + $address +
    [fmb_used_pins $expansion_bank wd_in*] + $address + $east_banks_written * $enables +
    [fmb_used_pins $expansion_bank rd_out*] + $address +
    [fmb_used_pins $projection_bank rd_out*] + $address +
    [fmb_used_pins $scale_table rd_out*] + $address +
    $control_nets
}]

# Vertical tracks per micron of spine
# The router keeps a quarter of each layer back, and the cut is planned at 85% of the rest.
set track_share [expr {0.75 * 0.85}]
set pitch_m3 [ord::dbu_to_microns [[$tech findLayer M3] getPitch]]
set pitch_m5 [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set pitch_m7 [ord::dbu_to_microns [[$tech findLayer M7] getPitch]]

# A strap blocks its width and one track more, once for each rail.
proc fmb_strap_share {width layer_pitch strap_pitch} {
    return [expr {2 * ($width + $layer_pitch) / $strap_pitch}]
}
set channel_m5 [expr {1 - [fmb_strap_share $m5_strap_width $pitch_m5 $strap_pitch]}]
set channel_m7 [expr {1 - [fmb_strap_share $m7_strap_width $pitch_m7 $strap_pitch]}]
set column_m5 [expr {1 - [fmb_strap_share $sram_strap_width $pitch_m5 $sram_strap_pitch]}]
set channel_tracks_per_um [expr {$track_share * (1 / $pitch_m3 + $channel_m5 / $pitch_m5 + $channel_m7 / $pitch_m7)}]
set column_tracks_per_um [expr {$track_share * ($column_m5 / $pitch_m5 + $channel_m7 / $pitch_m7)}]

# Spine
# The access strip holds the via stacks down to the tile pins.
set channel_width [expr {ceil($channel_nets / $channel_tracks_per_um / $site_width) * $site_width}]
set access_strip 1.08
set spine_width [expr {2 * $access_strip + 2 * $sram_width + $channel_width}]
set column_tracks [expr {2 * $sram_width * $column_tracks_per_um}]
if {$trunk_nets > $column_tracks} {
    error "floorplan: the tile trunk ($trunk_nets nets) does not fit over the SRAM columns ([expr {int($column_tracks)}] tracks)"
}

# Macro grid in y
# Tile and SRAM origins sit on rows and on the tracks of their horizontal pins.
proc fmb_lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}
proc fmb_pin_grid {master grid} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
                    set grid [fmb_lcm $grid [$layer getPitch]]
                }
            }
        }
    }
    return $grid
}
set tile_grid [ord::dbu_to_microns [fmb_pin_grid $tile_master [$row_site getHeight]]]
set sram_grid_dbu [$row_site getHeight]
foreach inst [concat [fmb_srams row] [fmb_srams expansion] [fmb_srams projection] [fmb_srams scale]] {
    set sram_grid_dbu [fmb_pin_grid [$inst getMaster] $sram_grid_dbu]
}
set sram_grid [ord::dbu_to_microns $sram_grid_dbu]

# Tile stack
# Macros stand at least two halos (2.16 um) apart, so that the rows cut between them leave no piece.
set macro_gap 2.16
set sram_gap [expr {ceil($macro_gap / $sram_grid - 1e-9) * $sram_grid}]
set column_height [expr {max($west_height + ($west_count + 1) * $sram_gap, $east_height + ($east_count + 1) * $sram_gap)}]
set tile_pitch [expr {ceil(($tile_height + $macro_gap) / $tile_grid - 1e-9) * $tile_grid}]
# Tile channels widen until the taller SRAM column fits
while {4 * $tile_height + 3 * ($tile_pitch - $tile_height) < $column_height} {
    set tile_pitch [expr {$tile_pitch + $tile_grid}]
}
set tile_channel [expr {$tile_pitch - $tile_height}]
if {$tile_channel > 10.0} {
    error "floorplan: tiles of [format %.2f $tile_height] um need [format %.2f $tile_channel] um channels"
}
set stack_height [expr {3 * $tile_pitch + $tile_height}]

# South band
# Its height brings the own region to the utilization of the specification (section Die).
# Two rows between core and die edge give the outer rails their vias.
set margin [expr {2 * $row_height}]
set core_width [expr {ceil((2 * $tile_width + $spine_width) / $site_width - 1e-9) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set own_utilization 0.54
set own_area [expr {($sram_area + $cell_area) / $own_utilization}]
set band_height [expr {($own_area - $die_width * ($stack_height + 2 * $margin) + 2 * $tile_width * $stack_height) / $die_width}]

# Six M4 tracks for each west pin
set west_pins 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(act|wgt|out)_} [$bterm getName]]} {
        incr west_pins
    }
}
set band_minimum [expr {$west_pins * 6 * [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]}]
set stack_bottom [expr {round(($margin + max($band_height, $band_minimum)) / $tile_grid) * $tile_grid}]

# Die and core
set core_height [expr {ceil(($stack_bottom + $stack_height - $margin) / $row_height - 1e-9) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set spine_left [expr {$margin + $tile_width}]
set spine_right [expr {$margin + $core_width - $tile_width}]
set channel_left [expr {$spine_left + $access_strip + $sram_width}]
set channel_right [expr {$spine_right - $access_strip - $sram_width}]
set own_region [expr {$die_width * $die_height - 8 * $tile_width * $tile_height - 6 * $tile_width * $tile_channel}]
puts [format "floorplan: tile %.2f x %.2f um, busiest cut %d nets (channel %d, trunk %d over %d column tracks)" \
    $tile_width $tile_height [expr {$channel_nets + $trunk_nets}] $channel_nets $trunk_nets [expr {int($column_tracks)}]]
puts [format "floorplan: channel %.2f um, spine %.2f um, tile channels %.2f um, band %.2f um" \
    [expr {$channel_right - $channel_left}] [expr {$spine_right - $spine_left}] $tile_channel $stack_bottom]
puts [format "floorplan: die %.2f x %.2f um, own region %.0f um2 with SRAMs %.0f um2 and cells %.0f um2 at %.1f%%" \
    $die_width $die_height $own_region $sram_area $cell_area \
    [expr {100 * ($sram_area + $cell_area) / $own_region}]]

# Geometry for the later stages
foreach {name value} [list \
        fmb_spine_left $spine_left fmb_spine_right $spine_right \
        fmb_channel_left $channel_left fmb_channel_right $channel_right \
        fmb_stack_bottom $stack_bottom fmb_tile_pitch $tile_pitch \
        fmb_sram_gap $sram_gap fmb_sram_grid $sram_grid] {
    odb::dbDoubleProperty_create $block $name $value
}
