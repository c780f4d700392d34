# Scan outputs held low outside shift
# Each scan_out is its chain's end ANDed with scan_en. The port is then constant in functional
# mode, and the wire from a tile's last scan flop to the west edge needs no exception.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]

# Tie nets that synthesis named after a scan output, which the stitching has taken off the port,
# would be written into the netlist under the port's name.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        regsub -all {\W} [$bterm getName] _ name
        $net rename "${name}_tie"
        puts "net [$bterm getName] renamed ${name}_tie"
    }
}

# Gates at the west pins
set gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set chain_end [$bterm getNet]
    if {$chain_end eq "NULL" || [llength [$chain_end getITerms]] == 0} {
        error "scan_out\[$chain\] is not driven by a chain"
    }
    $bterm disconnect
    if {[$chain_end getName] eq [$bterm getName]} {
        $chain_end rename "scan_chain_end_$chain"
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $port_net
    $gate setLocation [$core xMin] [[$bterm getBBox] yCenter]
    $gate setPlacementStatus PLACED
    incr gates
}
puts "scan_out gates: $gates"
