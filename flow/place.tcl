source flow/load.tcl
load_stage 6_pdn.odb

# a constraint that matches nothing stops the flow
sta::redirect_string_begin
read_sdc constraints/raintree_func.sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {WARNING STA-\d+\] [^\n]*} $messages warning]} { error "constraints: $warning" }
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_thread_count $::env(THREADS)

# pads and macros stay where the floorplan put them
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock] || [$master getType] eq "COVER"} { $inst setPlacementStatus FIRM }
}

repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $out/7_place_global.odb

# scan chains, stitched along a serpentine over the placed flops
proc pad_net {pad pin} { return [[[[ord::get_db_block] findInst $pad] findITerm $pin] getNet] }
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable [pad_net u_pad_scan_en p2c]
set column [dbu 40.0]
set keyed {}
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    set band [expr {$x / $column}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] [$inst getName]]
}
set order [lmap entry [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $keyed] { lindex $entry 2 }]

# a synchronizer's second stage follows its first, so the first stage feeds only the second
set position {}
set index 0
foreach name $order { dict set position $name $index; incr index }
set moved {}
foreach name $order {
    if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $position ${head}stage2$tail]} {
        dict set moved ${head}stage2$tail 1
    }
}
set chained {}
foreach name $order {
    if {[dict exists $moved $name]} continue
    lappend chained $name
    if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $moved ${head}stage2$tail]} {
        lappend chained ${head}stage2$tail
    }
}

# the scan output ties of the core, by chain
set outputs {}
foreach inst [$block getInsts] {
    if {[regexp {g_scan_out\\?\[(\d+)\\?\]\.u_scan_port\.u_buf$} [$inst getName] -> index]} { dict set outputs $index $inst }
}

set chains $::env(SCAN_CHAINS)
set count [llength $chained]
set length [expr {int(ceil(double($count) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set side [expr {$chain < 12 ? "up" : "dn"}]
    set bit [expr {$chain % 12}]
    set net [pad_net u_pad_${side}_adc_d_$bit p2c]
    set members [lrange $chained [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[regexp {stage1} [lindex $members end]]} { error "chain $chain ends on a synchronizer's first stage" }
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    if {![dict exists $outputs $chain]} { error "no scan output buffer for chain $chain" }
    set port [dict get $outputs $chain]
    set input [$port findITerm A]
    set tie [[$input getNet] getName]
    $input disconnect
    $input connect $net
    foreach iterm [[$block findNet $tie] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
            break
        }
    }
    puts [format "scan chain %2d: %3d flops from %s to %s" $chain [llength $members] u_pad_${side}_adc_d_$bit [$port getName]]
}

# electrical repair at the placement, then legal places; the test controls and the memory test's mode
# are freed for it, since the repair passes over nets that case analysis holds
estimate_parasitics -placement
set held [concat [get_ports {test_mode scan_en}] [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" u_core.u_mbist.bist_mode*] -filter "direction == output"]]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held

# setup repair with a small margin: the misses left after the electrical repair are weak drivers
# on long wires to flops placed at the macro pins, which sizing and a few buffers mend
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10
detailed_placement
check_placement -verbose

# slow-corner timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/place_paths.rpt

# worst setup path of each unit, by the unit of its endpoint
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^u_core\.(u_[a-z_]+)} $end -> unit]} { set unit top }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
    dict incr failing $unit
}
set file [open $out/place_units.rpt w]
dict for {unit entry} $worst {
    puts $file [format "%-16s %8.3f %6d  %s -> %s" $unit [lindex $entry 0] [dict get $failing $unit] [lindex $entry 1] [lindex $entry 2]]
}
close $file

# an endpoint without a constraint stops the flow; the forwarded clocks' ports are the sources of their clocks
set sources {}
foreach clock [all_clocks] { foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] } }
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [sta::redirect_string_end] "\n"]
set loose {}
foreach line $lines {
    set name [string trim $line]
    if {[string match "  *" $line] && [lsearch -exact $sources $name] < 0} { lappend loose $name }
}
if {[llength $loose]} { error "unconstrained endpoints: [lrange $loose 0 9]" }

# macros legal: inside the core, apart, only mirrored
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { error "macro [$inst getName] is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    foreach {other placed} $boxes {
        if {[$box xMin] < [lindex $placed 2] && [lindex $placed 0] < [$box xMax] && [$box yMin] < [lindex $placed 3] && [lindex $placed 1] < [$box yMax]} {
            error "macros [$inst getName] and $other overlap"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_stage 7_place.odb
write_def $out/7_place.def
