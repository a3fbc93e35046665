source flow/load.tcl
set ::eco 1
source flow/decap.tcl
source flow/clock_tools.tcl
source flow/hold_tools.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/13_sized.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set sta_recovery_removal_checks_enabled 1
read_spef -corner slow $out/13_sized_slow.spef
read_spef -corner fast $out/13_sized_fast.spef

# The mission-mode rounds end on routed wires that the clock tree stage's scan-mode repair never saw,
# so hold and removal in scan mode are checked again on them, and repaired in a round of their own.
set hold [sta::worst_slack -min]
puts [format "eco scan: routed setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] $hold]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/eco_scan_hold_before.rpt
# What an earlier round left is mended here too: antenna nets
# (two on run E8, after the resizing round's repair), in up to three passes, and signal nets over the
# fanout limit of 8 (a memory bit-mask net of 13 pins on run E8), whose loads are split by place, with a
# buffer beside each group.
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set loads {}
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers; continue }
        if {[[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} { lappend loads $iterm }
    }
    if {$drivers == 1 && [llength $loads] > 8} { dict set crowded [$net getName] $loads }
}
puts "eco scan: [dict size $crowded] signal nets over a fanout of 8"
set antennas [check_antennas -report_file $out/eco_scan_antennas.rpt]
if {$hold < $::env(HOLD_MARGIN_NS) || $antennas || [dict size $crowded]} {
    remove_fillers
    global_route -start_incremental
    if {$hold < $::env(HOLD_MARGIN_NS)} {
        repair_hold
    }
    set split_buffer [[ord::get_db] findMaster $::env(ECO_DRIVE_BUFFER)]
    dict for {name loads} $crowded {
        set net [$block findNet $name]
        foreach group [split_sinks $loads [dbu $::env(CTS_CLUSTER_DIAMETER)]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / [llength $group])}]
            set buffer [odb::dbInst_create $block $split_buffer eco_fanout_[incr ::fanout_count]]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block [$buffer getName]_net]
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
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_scan_congestion.rpt
    detailed_route -output_drc $out/eco_scan_drc.rpt -droute_end_iter 64 -verbose 1
    for {set pass 0} {$pass < 3 && [check_antennas -report_file $out/eco_scan_antennas.rpt]} {incr pass} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        detailed_route -output_drc $out/eco_scan_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
puts "eco scan: [check_antennas -report_file $out/final_antennas.rpt] antenna nets left"
report_design_area

save_stage 13_scan.odb

# scan-mode figures on a fresh extraction
extract_corners 13_scan
read_spef -corner slow $out/13_scan_slow.spef
read_spef -corner fast $out/13_scan_fast.spef
puts [format "eco scan: final setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/final_scan_hold.rpt
