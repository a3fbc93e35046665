# the pins over the limits that report_check_types is given, by name
proc violators {{checks {-max_slew -max_capacitance}}} {
    set file [file tempfile name]
    close $file
    report_check_types {*}$checks -violators > $name
    set file [open $name]
    set pins {}
    set lines 0
    foreach line [split [read $file] "\n"] {
        if {[string match *VIOLATED* $line]} { incr lines }
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $file
    file delete $name
    if {$lines != [llength $pins]} { error "eco: [expr {$lines - [llength $pins]}] violation lines not read" }
    return [lsort -unique $pins]
}

# register names carry escaped brackets, macro bus pins plain ones
proc find_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    return $pin
}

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
