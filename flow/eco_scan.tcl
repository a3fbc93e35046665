source flow/load.tcl
set ::eco 1
source flow/decap.tcl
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
# This is the last round that routes, so antenna nets that an earlier round's repair left (two on run E8,
# after the resizing round) are repaired here too, in up to three passes.
set antennas [check_antennas -report_file $out/eco_scan_antennas.rpt]
if {$hold < $::env(HOLD_MARGIN_NS) || $antennas} {
    remove_fillers
    global_route -start_incremental
    if {$hold < $::env(HOLD_MARGIN_NS)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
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

# database, DEF for the stream and the netlist for LVS, with supplies and without the fill cells
save_stage 13_final.odb
write_def $out/final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) sg13g2_Filler* bondpad_*] { lappend physical $master }
write_verilog -include_pwr_gnd -remove_cells $physical $out/final_lvs.v

# scan-mode figures on a fresh extraction
extract_corners 13_final
read_spef -corner slow $out/13_final_slow.spef
read_spef -corner fast $out/13_final_fast.spef
puts [format "eco scan: final setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/final_scan_hold.rpt
