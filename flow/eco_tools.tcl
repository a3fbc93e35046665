# a buffer beside the driver takes every load of its net; the old wires go, so both nets are routed anew
proc buffer_driver {driver master name} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    lassign [$driver getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set loads [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $loads
        $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
