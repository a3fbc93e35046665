source flow/load.tcl
set ::eco 1
source flow/decap.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/13_drive.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
read_spef -corner slow $out/13_drive_slow.spef
read_spef -corner fast $out/13_drive_fast.spef

# The mission-mode round repairs after its slew and capacitance repair, whose new nets the extraction
# does not hold, so it timed them without wires (EST-0027), and weak buffers on long wires cost up to
# 0.7 ns once routed. This round on the routed and extracted chip only resizes cells, which keeps every
# net and its extracted wires, and then repairs what the resizing leaves of hold.
# A round whose routed setup meets its margin still repairs hold, which the mission-mode round leaves
# short on its routed wires (-0.013 ns on run E3).
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco size: routed setup %.3f ns, hold %.3f ns" $setup $hold]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_size_setup_before.rpt
if {$setup < $::env(ECO_SETUP_MARGIN_NS) || $hold < $::env(HOLD_MARGIN_NS)} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION_PCT)
    puts [format "eco size: resized setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
    unset_case_analysis [get_ports -quiet scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_size_congestion.rpt
    detailed_route -output_drc $out/eco_size_drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas -report_file $out/eco_size_antennas.rpt]} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        detailed_route -output_drc $out/eco_size_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
report_design_area
save_stage 13_sized.odb

extract_corners 13_sized
read_spef -corner slow $out/13_sized_slow.spef
read_spef -corner fast $out/13_sized_fast.spef
puts [format "eco size: routed setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
