# Tile outline, 58% utilization and twice as tall as wide
set block [ord::get_db_block]
set db [ord::get_db]
set row_site [row_site]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]

# Flops count as their scan twins, which the scan stage puts in before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 0.58

# Core width in sites and height in row pairs, so that the tile keeps the top's rail order.
set core_width [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$cell_area / $utilization / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

# The west margin leaves room for the pins' escape to the first cells.
set margin_west [expr {40 * $site_width}]
set margin_east [expr {20 * $site_width}]
set margin_ns [expr {4 * $row_height}]
set die_width [expr {$margin_west + $core_width + $margin_east}]
set die_height [expr {$core_height + 2 * $margin_ns}]
puts [format "tile cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_west $margin_ns [expr {$margin_west + $core_width}] [expr {$margin_ns + $core_height}]]
