# Floorplan
source flow/common.tcl
load_design $::build_dir/1_synth.v
read_constraints $::env(FUNC_SDC)
check_constraints

# Yosys's buffers go, so that repair sizes the nets from placement.
remove_buffers

if {![hook floorplan]} {
    error "flow/$::level/floorplan.tcl is missing"
}
source $::platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
if {[llength [$block getRows]] == 0} {
    error "the floorplan has no rows"
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [llength [$block getRows]]]
save 2_1_floorplan.odb
