# Top floorplan: a vertical spine of two SRAM columns and a central logic
# channel, four tiles stacked on each side of it, and a south band below.

source [file join [file dirname [info script]] memories.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
foreach library [$db getLibs] {
  set row_site [$library findSite $::site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]

# Measured areas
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
# The cut lies across the spine just south of the feeder. It is crossed by
# the tile trunk (the broadcast buses once, and the own buses of the four
# tiles on the far side) and by the SRAM buses between the feeder and the
# two lower SRAMs of each column, the write buses to the upper ones and
# the drain's scale reads. Bus widths are counted on the tile's pins and on
# the SRAM pins that the netlist uses. The trunk leaves the channel at the
# feeder and runs over the SRAM columns on M5 and M7; the SRAM buses and
# about 80 control signals between the south band and the sequencer (layer
# registers, buffer and row status) stay in the channel.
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
set own_pins 0
foreach pattern {ex_act* rd_data* scan_in* scan_out*} {
  incr own_pins [fmb_pins $tile_master $pattern]
}
set broadcast_pins [expr {[fmb_pins $tile_master *] - [fmb_pins $tile_master clk] - $own_pins}]
set trunk_nets [expr {$broadcast_pins + 4 * $own_pins}]

set row_bank [lindex [fmb_srams row] 0]
set expansion_bank [lindex [fmb_srams expansion] 0]
set projection_bank [lindex [fmb_srams projection] 0]
set scale_table [lindex [fmb_srams scale] 0]
set address [fmb_pins [$row_bank getMaster] addr_in*]
set control_nets 80
set channel_nets [expr {
  [fmb_used_pins $row_bank wd_in*] + $address + 2 * 2 +
  [fmb_used_pins $row_bank rd_out*] + $address +
  [fmb_used_pins $expansion_bank wd_in*] + $address + 3 * 2 +
  [fmb_used_pins $expansion_bank rd_out*] + $address +
  [fmb_used_pins $projection_bank rd_out*] + $address +
  [fmb_used_pins $scale_table rd_out*] + $address +
  $control_nets
}]

# Vertical tracks per micron of spine
# The global router keeps a quarter of each layer back, and we plan the cut
# at 85% of the rest because the bus count is an estimate and the feeder's
# cells take M2 and M3 for pin access next to the cut. Each strap of the
# power grid blocks its width and one track more, for each rail, every
# strap pitch: 10% of M5 and 22% of M7 in the channel, and 4% of M5 and 22%
# of M7 over the SRAM columns.
set track_share [expr {0.75 * 0.85}]
set pitch_m3 [ord::dbu_to_microns [[$tech findLayer M3] getPitch]]
set pitch_m5 [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set pitch_m7 [ord::dbu_to_microns [[$tech findLayer M7] getPitch]]
proc fmb_strap_share {width layer_pitch strap_pitch} {
  return [expr {2 * ($width + $layer_pitch) / $strap_pitch}]
}
set channel_m5 [expr {1 - [fmb_strap_share 0.216 $pitch_m5 5.4]}]
set channel_m7 [expr {1 - [fmb_strap_share 0.544 $pitch_m7 5.4]}]
set column_m5 [expr {1 - [fmb_strap_share 0.12 $pitch_m5 8.4]}]
set channel_tracks_per_um [expr {$track_share * (1 / $pitch_m3 + $channel_m5 / $pitch_m5 + $channel_m7 / $pitch_m7)}]
set column_tracks_per_um [expr {$track_share * ($column_m5 / $pitch_m5 + $channel_m7 / $pitch_m7)}]

# Spine
# The strip between a tile's pin edge and the SRAM column holds the via
# stacks that take tile signals from M6 down to the tile's pins.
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
# Two tiles of a column stand at least 2.16 um apart, so that the rows cut
# around them leave nothing between. The stack must also hold the taller
# SRAM column with one SRAM grid step under, between and over its SRAMs;
# the channels open up to at most 10 um for that.
set sram_gap [expr {ceil(2.16 / $sram_grid - 1e-9) * $sram_grid}]
set column_height [expr {max($west_height + ($west_count + 1) * $sram_gap, $east_height + ($east_count + 1) * $sram_gap)}]
set tile_pitch [expr {ceil(($tile_height + 2.16) / $tile_grid - 1e-9) * $tile_grid}]
while {4 * $tile_height + 3 * ($tile_pitch - $tile_height) < $column_height} {
  set tile_pitch [expr {$tile_pitch + $tile_grid}]
}
set tile_channel [expr {$tile_pitch - $tile_height}]
if {$tile_channel > 10.0} {
  error "floorplan: tiles of [format %.2f $tile_height] um need [format %.2f $tile_channel] um channels"
}
set stack_height [expr {3 * $tile_pitch + $tile_height}]

# South band
# Its height closes the top's own region (the die less the tiles and the
# channels between them) at 54% with the SRAMs and the top's cells. It is
# never lower than the west-edge pins need at six M4 tracks each. The core
# keeps two rows clear of the die edge, so that the outer rails get their vias.
set own_utilization 0.54
set margin [expr {2 * $row_height}]
set core_width [expr {ceil((2 * $tile_width + $spine_width) / $site_width - 1e-9) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set own_area [expr {($sram_area + $cell_area) / $own_utilization}]
set band_height [expr {($own_area - $die_width * ($stack_height + 2 * $margin) + 2 * $tile_width * $stack_height) / $die_width}]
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
