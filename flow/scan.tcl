# Scan flops, each flop swapped for its scan twin with SE on scan_en
source flow/common.tcl
load_design $::build_dir/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNx1 to x3 have SDFHx1 to x3 with the same pins, and SE and SI beside them.
# swapMaster refuses masters with more pins, so each flop is built again under its own name.
# SRAMs and the tile report themselves sequential, so blocks are passed over.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ([$master getName])"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        $inst rename ${name}_plain
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
    }
}
connect_supplies
puts "$swapped flops swapped to scan flops"
save 2_5_scan.odb
