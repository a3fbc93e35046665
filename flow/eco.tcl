source flow/load.tcl
set ::eco 1
source flow/decap.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/12_decap.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/repair.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# parasitics of the decap stage, max RC at the slow corner and min RC at the fast one
read_spef -corner slow $out/12_decap_slow.spef
read_spef -corner fast $out/12_decap_fast.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: extracted setup %.3f ns, hold %.3f ns" $setup $hold]
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/eco_hold_before.rpt

# A round opens the rows, repairs against the extracted nets, and routes and fills again. Scan shift
# paths are held by case analysis in the mission-mode constraints, so scan_en is freed for the repair.
# The round runs whatever the slack, since slew and capacitance are repaired in it too.
if 1 {
    unset_case_analysis [get_ports -quiet scan_en]
    remove_fillers
    global_route -start_incremental
    repair_electrical $::env(FLOW_SDC)
    unset_case_analysis [get_ports -quiet scan_en]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas -report_file $out/eco_antennas.rpt]} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
check_antennas -report_file $out/eco_antennas.rpt
report_design_area
save_stage 13_eco.odb

# mission-mode figures on a fresh extraction, after the checkpoint because extraction drops the router's patches
extract_corners 13_eco
read_spef -corner slow $out/13_eco_slow.spef
read_spef -corner fast $out/13_eco_fast.spef
puts [format "eco: routed setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
