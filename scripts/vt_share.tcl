# SLVT share of the cells of a level
set db_file [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : "$::env(BUILD_DIR)/3_3_place.odb"}]
set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 32.0}]
set report [expr {[info exists ::env(VT_REPORT)] ? $::env(VT_REPORT) : "$::env(BUILD_DIR)/3_4_vt_share.txt"}]

read_db $db_file
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Taps, fillers, decaps and macros are not cells of the logic.
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[string match {*TAPCELL*} [$master getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        error "[$inst getName]: [$master getName] has no Vt flavour"
    }
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    error "$db_file holds no cells"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set text [format "vt_cells %d\nvt_lvt %d\nvt_rvt %d\nvt_slvt %d\nvt_slvt_pct %.2f\nvt_slvt_limit_pct %.1f" \
    $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
set handle [open $report w]
puts $handle $text
close $handle
puts $text
if {$share > $limit} {
    error [format "SLVT is %.2f%% of the cells, above %.1f%%" $share $limit]
}
