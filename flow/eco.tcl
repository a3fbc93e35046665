source flow/load.tcl
set ::eco 1
source flow/decap.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/12_decap.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# extracted parasitics of the decap stage at both corners
read_spef -corner slow $out/12_decap.spef
read_spef -corner fast $out/12_decap.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: extracted setup %.3f ns, hold %.3f ns" $setup $hold]
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/eco_hold_before.rpt

# A round opens the rows, repairs against the extracted nets, and routes and fills again. Scan shift
# paths are held by case analysis in the mission-mode constraints, so scan_en is freed for the repair.
if {$setup < 0.0 || $hold < 0.0} {
    unset_case_analysis [get_ports -quiet scan_en]
    remove_fillers
    global_route -start_incremental
    # test controls and the memory test's mode are held in mission mode, and their long nets still need repair
    set held [concat [get_ports test_mode] [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" u_core.u_mbist.bist_mode*] -filter "direction == output"]]
    unset_case_analysis $held
    repair_design
    set_case_analysis 0 $held
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas -report_file $out/eco_antennas.rpt]} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
        detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
check_antennas -report_file $out/final_antennas.rpt
report_design_area

# database, DEF for the stream and the netlist for LVS, with supplies and without the fill cells
save_stage 13_final.odb
write_def $out/final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) sg13g2_Filler* bondpad_*] { lappend physical $master }
write_verilog -include_pwr_gnd -remove_cells $physical $out/final_lvs.v

# final figures on a fresh extraction, after the checkpoint because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/13_final.spef
read_spef -corner slow $out/13_final.spef
read_spef -corner fast $out/13_final.spef
puts [format "eco: final setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_checks.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/final_hold.rpt
