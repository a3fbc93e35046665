source flow/load.tcl
set ::eco 1
source flow/decap.tcl
source flow/clock_tools.tcl
source flow/eco_tools.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/13_eco.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set sta_recovery_removal_checks_enabled 1
read_spef -corner slow $out/13_eco_slow.spef
read_spef -corner fast $out/13_eco_fast.spef


# The scan-mode constraints leave the test controls free, so their nets are judged here too. Buffers that
# the mission-mode round added were sized without their wires, and some are overloaded once routed (fanout buffers up to 450 fF, the memory-test mode net at 3.9 ns of slew). The driver of every net
# over a slew or capacitance limit is made stronger: a buffer or an inverter by two sizes, another logic
# cell by one where the library has it. Both keep the net and its extracted wires. A flop, a macro output
# or a cell without a larger size gets a strong buffer beside it instead, which takes the whole net.
# The resizer's own repair is not used here: it sizes its new buffers without their wires, and on run E2's
# layout it left 40 pins over the slew limit where there had been 4.
proc larger_size {master} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size]} { return "" }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} { return ${base}_$larger }
    }
    return ""
}

# Sign-off read two memory data pins of run E3 at up to 3% over their 0.595 ns limit at the slow corner
# where this extraction had them just under it, so memory inputs over a tighter limit count as well.
set near {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::env(ECO_MACRO_SLEW_NS)} { lappend near [get_full_name $pin] }
}
puts "eco drive: [llength $near] memory inputs over $::env(ECO_MACRO_SLEW_NS) ns of slew"

# Sign-off holds register clock pins to 150 ps at the typical corner, about 185 ps at the slow one. A flop
# part-way along a long clock net sees a slow edge although it lies within the tree stage's reach of its
# driver (run E6: two boundary-scan flops 340 um from a buffer whose net runs on to far-sink buffers 900 um
# away, 206 ps here). Such flops, grouped by the cluster diameter, get a buffer of their own beside them.
proc slow_clock_pins {} {
    set nets {}
    foreach pin [get_pins */CLK] {
        if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_NS)} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend nets [[$iterm getNet] getName] $iterm
    }
    return $nets
}

set slow_clocks [slow_clock_pins]
puts "eco drive: [llength [concat {*}[dict values $slow_clocks]]] register clock pins over $::env(ECO_CLOCK_SLEW_NS) ns of slew"

set upsizes {}
set buffered {}
foreach name [lsort -unique [concat [violators] $near]] {
    set pin [find_pin $name]
    if {$pin eq ""} { error "eco drive: pin $name not found" }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    # pads face the board, and sign-off holds their load to their tables' range
    if {[string match sg13g2_IOPad* $master]} continue
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
        set stronger [dict get {1 4 2 8 4 16 8 16 16 16} $size]
        if {$stronger != $size} { dict set upsizes [get_full_name $cell] sg13g2_${kind}_$stronger }
        continue
    }
    set stronger [larger_size $master]
    if {$stronger ne "" && ![string match sg13g2_*df* $master]} {
        dict set upsizes [get_full_name $cell] $stronger
    } else {
        dict set buffered $driver 1
    }
}
set violations [llength [violators]]
puts "eco drive: $violations pins over a slew or capacitance limit, [dict size $upsizes] drivers to be made stronger, [dict size $buffered] to get a buffer"

if {$violations || [dict size $slow_clocks]} {
    remove_fillers
    global_route -start_incremental
    dict for {cell master} $upsizes {
        [sta::sta_to_db_inst [get_cells $cell]] setDoNotTouch 0
        replace_cell [get_cells $cell] $master
    }
    set drive_buffer [[ord::get_db] findMaster $::env(ECO_DRIVE_BUFFER)]
    foreach driver [dict keys $buffered] {
        buffer_driver [sta::sta_to_db_pin $driver] $drive_buffer eco_drive_[incr ::drive_count]
    }
    dict for {name sinks} $slow_clocks {
        set net [$block findNet $name]
        foreach group [split_sinks $sinks [dbu $::env(CTS_CLUSTER_DIAMETER)]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / [llength $group])}]
            set buffer [odb::dbInst_create $block $drive_buffer eco_clock_[incr ::drive_count]]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block [$buffer getName]_net]
            $leaf setSigType CLOCK
            foreach iterm $group {
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $leaf
                $inst setDoNotTouch $kept
            }
            [$buffer findITerm X] connect $leaf
            [$buffer findITerm A] connect $net
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco drive: [llength [violators]] pins over a slew or capacitance limit before routing"
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_drive_congestion.rpt
    detailed_route -output_drc $out/eco_drive_drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas -report_file $out/eco_drive_antennas.rpt]} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        detailed_route -output_drc $out/eco_drive_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
report_design_area
save_stage 13_drive.odb

# The stronger drivers speed up paths whose hold was met on a slow edge (a memory input read -0.12 ns
# on run E3 when hold was repaired ahead of the routing), so the rounds after this one repair hold
# on its extracted wires.
extract_corners 13_drive
read_spef -corner slow $out/13_drive_slow.spef
read_spef -corner fast $out/13_drive_fast.spef
puts [format "eco drive: routed setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit, %d register clock pins over %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength [violators]] \
    [llength [concat {*}[dict values [slow_clock_pins]]]] $::env(ECO_CLOCK_SLEW_NS)]
