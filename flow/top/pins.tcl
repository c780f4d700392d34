# Top pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# South edge order, bytes interleaved from the west
# The handshake pins sit between bytes 7 and 8, because each steers the 128 flops of its
# stream's skid buffer along the whole row.
set south_order {}
for {set byte 0} {$byte < 16} {incr byte} {
    if {$byte == 8} {
        lappend south_order act_valid act_ready wgt_valid wgt_ready out_valid out_ready
    }
    foreach stream {act wgt out} {
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend south_order "${stream}_data\[$bit\]"
        }
    }
}

# South pins on M5 tracks, centred on the die
# Forty tracks stay free at each end, clear of the corners.
set layer_south [$tech findLayer M5]
set tracks_south [[$block findTrackGrid $layer_south] getGridX]
set width_south [ord::dbu_to_microns [$layer_south getWidth]]
set pin_length 0.24
set step_south [expr {([llength $tracks_south] - 80) / [llength $south_order]}]
set track [expr {([llength $tracks_south] - $step_south * ([llength $south_order] - 1)) / 2}]
foreach name $south_order {
    set x [ord::dbu_to_microns [lindex $tracks_south $track]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] \
        -pin_size [list $width_south $pin_length] -force_to_die_boundary
    incr track $step_south
}

# West edge order, from the south
# The clock sits in the middle of the group with a free slot on each side.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set west_order {stat_busy stat_error}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend west_order "scan_out\[$chain\]"
}
lappend west_order {} clk {} rst_n scan_en
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend west_order "scan_in\[$chain\]"
}

# West pins on M4 tracks, spread over the band below the tiles
# Twenty tracks stay free at each end, clear of the corner and the tiles.
set band_top [[odb::dbDoubleProperty_find $block fmb_stack_bottom] getValue]
set layer_west [$tech findLayer M4]
set tracks_west [[$block findTrackGrid $layer_west] getGridY]
set width_west [ord::dbu_to_microns [$layer_west getWidth]]
set band_tracks [expr {int($band_top / [ord::dbu_to_microns [$layer_west getPitch]])}]
set step_west [expr {($band_tracks - 40) / [llength $west_order]}]
if {$step_west < 2} {
    error "pins: the band holds $band_tracks M4 tracks, too few for [llength $west_order] west pins"
}
set track 20
foreach name $west_order {
    if {$name ne ""} {
        set y [ord::dbu_to_microns [lindex $tracks_west $track]]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] \
            -pin_size [list $pin_length $width_west] -force_to_die_boundary
    }
    incr track $step_west
}

# Every port has a place
set placed [concat $south_order $west_order]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}
