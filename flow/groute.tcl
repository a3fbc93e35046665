source flow/load.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/8_cts.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports -quiet scan_en]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)

# signal layers and capacity
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# a congestion report stands only for the overflow of this run
file delete -force {*}[glob -nocomplain $out/groute_congestion*.rpt]
pin_access
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair against the routed estimate, then route the changed nets again
global_route -start_incremental
# test controls and the memory test's mode are held in mission mode, and their long nets still need repair
set held [concat [get_ports test_mode] [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" u_core.u_mbist.bist_mode*] -filter "direction == output"]]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/groute_congestion_repair.rpt

# antenna diodes on the global routes
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $out/groute_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/groute_checks.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/groute_hold.rpt

save_stage 9_groute.odb
