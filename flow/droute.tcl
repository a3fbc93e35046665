source flow/load.tcl
load_stage 9_groute.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# guides from the stored global routes, which must have no overflow
if {![grt::have_routes]} { error "9_groute.odb holds no global routes" }
foreach report [glob -nocomplain $out/groute_congestion*.rpt] {
    if {[file size $report] > 0} { error "global routing left overflow ($report)" }
}

detailed_route -output_drc $out/droute_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna repair reroutes the nets that take a diode. A round runs whatever check_antennas says, since
# its margin also covers nets under the router's own limit.
proc antenna_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} { incr count } }
    return $count
}
for {set round 0} {$round < 3} {incr round} {
    set before [antenna_cells]
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    puts "droute: antenna round $round, [expr {[antenna_cells] - $before}] diodes"
    if {[antenna_cells] == $before} break
    detailed_route -output_drc $out/droute_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/droute_antennas.rpt
check_placement -verbose

report_design_area
save_stage 10_route.odb
