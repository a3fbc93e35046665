source flow/load.tcl
set ::eco 1
source flow/decap.tcl
source flow/eco_tools.tcl
source flow/hold_tools.tcl
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TIMING_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/13_scan.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set sta_recovery_removal_checks_enabled 1
read_spef -corner slow $out/13_scan_slow.spef
read_spef -corner fast $out/13_scan_fast.spef

# The resizing of a net's loads can take its driver over the capacitance limit (run E11: A_DOUT[56] of the
# downhole tone table at 66.5 fF against 64 fF; run E12: the size-1 fanout buffer fanout7136 at 303 fF
# against 300 fF, after the drive round had passed it). A buffer or an inverter is made stronger by two
# sizes, which keeps its net; any other driver, a memory output among them, gets a strong buffer beside
# it, which takes the whole net. Pads face the board and are left alone, as in the drive round.
proc outputs_over_capacitance {} {
    set pins {}
    foreach name [violators -max_capacitance] {
        set pin [find_pin $name]
        if {$pin eq ""} { error "eco setup: pin $name not found" }
        if {[get_property $pin direction] ne "output"} continue
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
        lappend pins $pin
    }
    return $pins
}

proc strengthen {pins} {
    set drive_buffer [[ord::get_db] findMaster $::env(ECO_DRIVE_BUFFER)]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [get_property $cell ref_name] -> kind size] && $size < 16} {
            [sta::sta_to_db_inst $cell] setDoNotTouch 0
            replace_cell $cell sg13g2_${kind}_[dict get {1 4 2 8 4 16 8 16} $size]
        } else {
            buffer_driver [sta::sta_to_db_pin $pin] $drive_buffer eco_setup_[incr ::setup_count]
        }
    }
}

# The resizing round meets its margin before it routes, and its own routing can take that back: on run
# E11 it resized to +0.073 ns and routed at -0.056 ns on a data path behind two size-1 fanout buffers.
# So the mission-mode paths are timed once more on the scan round's routed and extracted wires, and
# what misses the margin is resized in place, which keeps every net and its extracted wires.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco setup: routed setup %.3f ns, hold %.3f ns" $setup $hold]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/eco_setup_before.rpt
if {$setup < $::env(ECO_SETUP_MARGIN_NS) || $hold < $::env(HOLD_MARGIN_NS) || [llength [outputs_over_capacitance]]} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION_PCT)
    puts [format "eco setup: resized setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
    set over [outputs_over_capacitance]
    puts "eco setup: [llength $over] outputs over their capacitance limit: [lmap pin $over { get_full_name $pin }]"
    strengthen $over
    unset_case_analysis [get_ports -quiet scan_en]
    repair_hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_setup_congestion.rpt
    detailed_route -output_drc $out/eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
    for {set pass 0} {$pass < 3 && [check_antennas -report_file $out/eco_setup_antennas.rpt]} {incr pass} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        detailed_route -output_drc $out/eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
    }
    insert_decap
    check_placement -verbose
}
puts "eco setup: [check_antennas -report_file $out/final_antennas.rpt] antenna nets left"
report_design_area

# database, DEF for the stream and the netlist for LVS, with supplies and without the fill cells
save_stage 13_final.odb
write_def $out/final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) sg13g2_Filler* bondpad_*] { lappend physical $master }
write_verilog -include_pwr_gnd -remove_cells $physical $out/final_lvs.v

extract_corners 13_final
