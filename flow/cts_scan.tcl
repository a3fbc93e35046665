source flow/load.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/8_cts_tree.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set sta_recovery_removal_checks_enabled 1
estimate_parasitics -placement

source flow/clock_tools.tcl

# a chain of cells between a driver pin and the rest of its net, placed at the given spot
proc insert_chain {driver master count x y prefix} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}[incr ::chain_count]
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${name}_net]
        $link setSigType [$net getSigType]
        $driver disconnect
        $driver connect $link
        [$cell findITerm A] connect $link
        [$cell findITerm X] connect $net
        set net $link
    }
}

# In scan mode the SPI shifter takes clk through the clock mux, whose clk input the tree reaches near
# its top, so its registers came 1.7 ns ahead of the others. Delay cells ahead of that input alone
# bring them to the mean; the shifter's own clock, spi_sck, takes the other input.
set mux [lindex [get_cells -filter "ref_name =~ sg13g2_mux2*" u_core.u_clocks.u_spi_clock_mux.*] 0]
set mux_input [sta::sta_to_db_pin [get_pins [get_full_name $mux]/A1]]
set balance_cell [[ord::get_db] findMaster $::env(CTS_BALANCE_CELL)]
for {set round 0} {$round < 3} {incr round} {
    set shifter {}
    set others {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
        if {![string match sg13g2_* [get_property $cell ref_name]]} continue
        set pin [get_pins [get_full_name $cell]/CLK]
        if {[string match u_core.u_spi.u_shifter.* [get_full_name $cell]]} { lappend shifter $pin } else { lappend others $pin }
    }
    set early [expr {[mean_arrival $others] - [mean_arrival $shifter]}]
    set count [expr {int($early / $::env(CTS_BALANCE_STEP_NS))}]
    puts [format "cts scan: SPI shifter %d registers %.3f ns ahead of the mean, %d delay cells" [llength $shifter] $early $count]
    if {$count < 1} break
    lassign [[$mux_input getInst] getLocation] x y
    set upstream [$mux_input getNet]
    foreach iterm [$upstream getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    # the chain goes between the mux input and the tree net, so that no other sink of that net moves
    set link [odb::dbNet_create $block spi_test_clock_[incr ::link_count]]
    $link setSigType CLOCK
    $mux_input disconnect
    $mux_input connect $link
    set first [odb::dbInst_create $block $balance_cell spi_test_clock_delay[incr ::chain_count]]
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    [$first findITerm A] connect $upstream
    [$first findITerm X] connect $link
    if {$count > 1} { insert_chain [$first findITerm X] $balance_cell [expr {$count - 1}] $x $y spi_test_clock_delay }
    detailed_placement
    estimate_parasitics -placement
}

# The tester drives scan_en, rst_n and the scan inputs with no hold time of its own, while the registers
# take clk through the whole tree, so every path from those pins misses hold or removal by about the
# insertion delay. A chain of delay cells right after each pad delays all of its loads at once, where
# hold repair at the endpoints would take a buffer for each of the 10,489 scan-enable pins. The chains
# are sized from the worst slack at each corner and the delay that one cell adds there.
proc worst_min {port corner} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -corner $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set delay_cell [[ord::get_db] findMaster $::env(SCAN_DELAY_CELL)]
set core [$block getCoreArea]
set test_ports {}
foreach port [get_ports $::env(SCAN_TEST_INPUTS)] { lappend test_ports [get_full_name $port] }
set per_cell {slow 0.55 fast 0.25}
set margin $::env(HOLD_MARGIN_NS)
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach port $test_ports {
        set slow [worst_min $port slow]
        set fast [worst_min $port fast]
        set need [expr {max(($margin - $slow) / [dict get $per_cell slow], ($margin - $fast) / [dict get $per_cell fast])}]
        if {$need <= 0} continue
        set count [expr {int(ceil($need))}]
        set pad_net [[sta::sta_to_db_port [get_ports $port]] getNet]
        set driver ""
        foreach iterm [$pad_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} { set driver [[$iterm getInst] findITerm p2c] }
        }
        if {$driver eq ""} { error "$port: no input pad found" }
        lassign [$driver getAvgXY] found x y
        set x [expr {min(max($x, [$core xMin] + [dbu 20]), [$core xMax] - [dbu 20])}]
        set y [expr {min(max($y, [$core yMin] + [dbu 20]), [$core yMax] - [dbu 20])}]
        insert_chain $driver $delay_cell $count $x $y scan_input_delay
        puts [format "cts scan: %s hold %.3f ns slow, %.3f ns fast, %d delay cells" $port $slow $fast $count]
        incr added $count
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# The delay chains are held don't-touch once built, since a resizing round turned a delay cell into a
# buffer and its chain lost the hold margin.
foreach inst [$block getInsts] {
    if {[string match spi_test_clock_delay* [$inst getName]] || [string match scan_input_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# what the chains leave, between registers, by hold repair in scan mode at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "cts scan: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 3
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast > $out/cts_scan_hold.rpt

save_stage 8_cts.odb
