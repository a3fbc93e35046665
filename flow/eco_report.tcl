source flow/load.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/13_final.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $out/13_final_slow.spef
read_spef -corner fast $out/13_final_fast.spef

# mission-mode figures of the finished layout, for comparison with sign-off's
puts [format "eco: final setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_checks.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 -corner fast > $out/final_hold.rpt
