# Views of a level, one corner a session
source flow/common.tcl
set source $::env(ABSTRACT_SOURCE)
load_design $::build_dir/$source.odb
set views $::build_dir/abstract
file mkdir $views

# write_timing_model would count the clock port's driver into every arc, so the SDC is read
# without its driving cells. The views serve both modes, so scan_en is left free, as the shift
# SDC leaves it: the views then carry its setup and hold into the level's SE and test-enable
# pins, which the functional SDC's constant would drop. In mode func the level above holds the
# pin at 0, which disables those arcs again.
set ::abstract_views 1
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $views/${::design}_$::corner.spef
    read_spef $views/${::design}_$::corner.spef
} else {
    read_constraints $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    file delete $views/${::design}_$::corner.spef
}
set handle [open $views/source.txt w]
puts $handle $source
close $handle
write_timing_model -library_name ${::design}_$::corner -cell_name $::design $views/${::design}_$::corner.lib

# Netlists and LEF, once
# One netlist has supplies and every physical cell, the other the logic alone. The LEF blocks
# every routing layer of the level over its whole core, not only the layers that a placed
# database uses yet. The blockages live in this session alone.
if {$::corner eq "SS"} {
    write_verilog -include_pwr_gnd $views/${::design}_pg.v
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/$::design.v

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach layer [lrange {M1 M2 M3 M4 M5 M6 M7} 0 [string index $::max_route_layer 1]-1] {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/$::design.lef
}
