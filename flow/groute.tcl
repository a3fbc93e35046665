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
source flow/repair.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)

# The TAP's falling-edge registers hang behind an inverter on tap_tck, where the tree builder does not
# go, and the fanout limit of 8 binds there too.
source flow/clock_tools.tcl
set split 0
set fanout_master [[ord::get_db] findMaster $::env(CTS_FANOUT_BUFFER)]
foreach net [$block getNets] {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= 8} continue
    set clocked 0
    foreach iterm $loads { if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr clocked } }
    if {!$clocked} continue
    incr split [split_clock_net $net $fanout_master clock_fanout_late_]
    puts "groute: [$net getName] split for [llength $loads] sinks"
}
incr split [reach_far_sinks $fanout_master clock_reach_late_]
if {$split} { detailed_placement }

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

# Repair against the routed estimate outside the router's incremental mode, in which the hold repair
# had not ended after 20 minutes at this size; every net is routed again afterwards.
repair_electrical $::env(FLOW_SDC)
unset_case_analysis [get_ports -quiet scan_en]
if {[reach_far_sinks $fanout_master clock_reach_routed_]} { estimate_parasitics -global_routing }
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
file delete -force {*}[glob -nocomplain $out/groute_congestion*.rpt]
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $out/groute_congestion.rpt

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
