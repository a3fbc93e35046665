source flow/load.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $out/7_place.odb
source $::env(RC_TCL)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)

# macro clock pins come off the net so that the tree balances the registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# register tree within the fanout limit of 8
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder gives a small gated branch one buffer for up to 32 sinks.
source flow/clock_tools.tcl
set fanout_master [[ord::get_db] findMaster $::env(CTS_FANOUT_BUFFER)]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    incr split [split_clock_net $net $fanout_master clock_fanout_]
}
puts "cts: $split buffers split clock nets over the fanout limit"
reach_far_sinks $fanout_master clock_reach_
detailed_placement
estimate_parasitics -placement

# A register's branch root is the first clock gate above it, or the first buffer of a register tree
# (clkbuf_regs_*) that the tree builder split off; delay cells of the balance go at a root's output.
proc clock_root {pin} {
    set net [get_nets -of_objects $pin]
    while 1 {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { return {} }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]] || [string match clkbuf_regs_* [get_full_name $cell]]} {
            return $driver
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
}

proc branches {} {
    set found {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
        if {![string match sg13g2_* [get_property $cell ref_name]]} continue
        set pin [get_pins [get_full_name $cell]/CLK]
        set root [clock_root $pin]
        if {$root ne ""} { dict lappend found [get_full_name $root] $pin }
    }
    return $found
}

proc tree_nets {root} {
    set found [list $root]
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $found
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

# arrival at the driver of a tree net, zero at a clock port
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    return 0.0
}

set dbu_um [$block getDbUnitsPerMicron]

# branch balance: delay cells at each early branch root, sized by the nominal delay of one cell
set delay_cell [[ord::get_db] findMaster $::env(CTS_BALANCE_CELL)]
set step $::env(CTS_BALANCE_STEP_NS)
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set means {}
    dict for {root pins} [branches] { dict set means $root [list [mean_arrival $pins] [llength $pins]] }
    if {$round == 0} {
        set latest 0.0
        dict for {root entry} $means {
            if {[lindex $entry 1] >= $::env(CTS_BALANCE_MIN_SINKS)} { set latest [expr {max($latest, [lindex $entry 0])}] }
        }
    }
    set added 0
    set late 0.0
    dict for {root entry} $means {
        set late [expr {max($late, $latest - [lindex $entry 0])}]
        set cells [expr {int(($latest - [lindex $entry 0]) / $step)}]
        if {$cells < 1} continue
        set driver [$block findITerm $root]
        set net [$driver getNet]
        lassign [[$driver getInst] getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set name clock_balance_[incr ::balance_count]
            set delay [odb::dbInst_create $block $delay_cell $name]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set link [odb::dbNet_create $block ${name}_net]
            $link setSigType CLOCK
            $driver disconnect
            $driver connect $link
            [$delay findITerm A] connect $link
            [$delay findITerm X] connect $net
            set net $link
            incr added
        }
    }
    puts [format "cts: balance round %d, latest branch %.3f ns, earliest %.3f ns before it, %d delay cells" \
        $round $latest $late $added]
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# Each macro's clock is tapped from the register tree where it arrives early enough, through a buffer of
# its own beside the macro, so that the macro is clocked the offset ahead of its registers (its hold
# requirement is longer than a flop's clock-to-output). A tap is chosen by its arrival plus an estimate of
# the buffer and wire, and the estimate is corrected by what each round measures.
set offset $::env(CTS_MACRO_OFFSET_NS)
set window $::env(CTS_MACRO_WINDOW_NS)
set macros {}
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set registers [macro_registers $inst]
    if {![llength $registers]} { error "$name: no registers found at the macro pins" }
    set reference [mean_arrival $registers]

    # macro clock pins sit on one edge, and their centre sets the distance to a tap
    set xs {}
    set ys {}
    foreach entry $pins {
        set box [[$inst findITerm [lindex $entry 0]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {[lindex $ys 0] < [[$inst getBBox] yMin] + [[$inst getBBox] getDY] / 2 ?
                 [[$inst getBBox] yMin] - [dbu 8.0] : [[$inst getBBox] yMax] + [dbu 8.0]}]
    # A second buffer beside the macro gives its clock pins a sharp edge (their slew limit is 0.38 ns),
    # since the tap can lie some hundred microns away.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_clock_tap]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_clock_drive]
    $drive setLocation $x $y
    $drive setPlacementStatus PLACED
    set wire [odb::dbNet_create $block ${name}_clock_wire]
    $wire setSigType CLOCK
    [$buffer findITerm X] connect $wire
    [$drive findITerm A] connect $wire
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$drive findITerm X] connect $net
    foreach entry $pins { [$inst findITerm [lindex $entry 0]] connect $net }

    # Candidate taps are nets of the tree with room for one more load. The buffer stands beside the tap's
    # driver, so the tree only sees one more pin, and the buffer drives the wire to the macro.
    set candidates {}
    foreach tree_net [tree_nets [$block findNet [lindex $pins 0 1]]] {
        if {[llength [$tree_net getITerms]] > 8} continue
        set driver [driver_location $tree_net]
        if {$driver eq ""} continue
        lassign $driver tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu_um)}]
        lappend candidates [list $tree_net [driver_arrival $tree_net] $distance $tap_x $tap_y]
    }
    dict set macros $name [dict create buffer $buffer net ${name}_clock registers $registers \
        reference $reference target [expr {$reference - $offset}] candidates $candidates tried {} correction 0.0 \
        error {} delays 0]
}

proc predicted {candidate correction} {
    lassign $candidate net arrival distance
    return [expr {$arrival + 0.3 + 0.0004 * $distance + $correction}]
}

for {set round 0} {$round < 6} {incr round} {
    set open 0
    dict for {name macro} $macros {
        set error [dict get $macro error]
        if {$error ne "" && abs($error) <= $window} continue
        set best {}
        foreach reach [list $::env(CTS_MACRO_REACH_UM) [expr {2 * $::env(CTS_MACRO_REACH_UM)}] 1e9] {
            foreach candidate [dict get $macro candidates] {
                if {[lindex $candidate 2] > $reach || [lindex $candidate 0] in [dict get $macro tried]} continue
                if {[llength [[lindex $candidate 0] getITerms]] > 8} continue
                set miss [expr {[predicted $candidate [dict get $macro correction]] - [dict get $macro target]}]
                if {$miss > $window} continue
                if {$best eq "" || abs($miss) < abs([lindex $best 1])} { set best [list $candidate $miss] }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            if {![dict exists $macro tap]} { error "$name: no tap on the clock tree arrives before [dict get $macro target] ns" }
            continue
        }
        set input [[dict get $macro buffer] findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 0 0]
        [dict get $macro buffer] setLocation [lindex $best 0 3] [lindex $best 0 4]
        dict set macro tap [lindex $best 0]
        dict lappend macro tried [lindex $best 0 0]
        dict set macros $name $macro
        incr open
    }
    if {!$open} break
    estimate_parasitics -placement
    dict for {name macro} $macros {
        set got [mean_arrival [get_pins -of_objects [get_nets [dict get $macro net]] -filter "direction == input"]]
        dict set macro got $got
        dict set macro error [expr {$got - [dict get $macro target]}]
        dict set macro correction [expr {$got - [predicted [dict get $macro tap] 0.0]}]
        if {![dict exists $macro best] || abs([dict get $macro error]) < abs([lindex [dict get $macro best] 1])} {
            dict set macro best [list [dict get $macro tap] [dict get $macro error]]
        }
        dict set macros $name $macro
        puts [format "cts: round %d %s target %.3f got %.3f" $round $name [dict get $macro target] $got]
    }
}

# each macro keeps the best tap that a round measured
set changed 0
dict for {name macro} $macros {
    lassign [dict get $macro best] tap error
    if {[lindex $tap 0] eq [lindex [dict get $macro tap] 0]} continue
    set input [[dict get $macro buffer] findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    [dict get $macro buffer] setLocation [lindex $tap 3] [lindex $tap 4]
    dict set macro tap $tap
    dict set macros $name $macro
    incr changed
}
if {$changed} {
    estimate_parasitics -placement
    dict for {name macro} $macros {
        set got [mean_arrival [get_pins -of_objects [get_nets [dict get $macro net]] -filter "direction == input"]]
        dict set macro error [expr {$got - [dict get $macro target]}]
        dict set macros $name $macro
    }
}

# a tap that stays early gets delay cells ahead of its buffer
for {set round 0} {$round < 4} {incr round} {
    set open 0
    dict for {name macro} $macros {
        if {[dict get $macro error] >= -$window} continue
        set buffer [dict get $macro buffer]
        dict incr macro delays
        set count [dict get $macro delays]
        lassign [$buffer getLocation] x y
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_DELAY)] ${name}_clock_delay$count]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${name}_clock_delay${count}_net]
        $link setSigType CLOCK
        set input [$buffer findITerm A]
        set upstream [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm X] connect $link
        $input connect $link
        dict set macros $name $macro
        incr open
    }
    if {!$open} break
    estimate_parasitics -placement
    dict for {name macro} $macros {
        set got [mean_arrival [get_pins -of_objects [get_nets [dict get $macro net]] -filter "direction == input"]]
        dict set macro got $got
        dict set macro error [expr {$got - [dict get $macro target]}]
        dict set macros $name $macro
    }
}
# the sizes of each macro's clock buffers take out what the taps and delay cells leave
trim_macro_clocks $offset $::env(MACRO_DELAY_SIZES) $::env(MACRO_TAP_SIZES) $::env(MACRO_DRIVE_SIZES)
dict for {name macro} $macros {
    [dict get $macro buffer] setDoNotTouch 1
    [$block findInst ${name}_clock_drive] setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# port budgets count from the clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the shift paths get hold repair too, so scan_en stays free in the flow
unset_case_analysis [get_ports -quiet scan_en]
estimate_parasitics -placement

source flow/repair.tcl
repair_electrical $::env(FLOW_SDC)
unset_case_analysis [get_ports -quiet scan_en]
# the resizer's long-wire buffers on the TAP's clock nets leave far sinks again
reach_far_sinks $fanout_master clock_reach_repair_
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures at the slow corner: register arrivals and each macro's offset
set registers {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} { lappend registers [get_pins [get_full_name $cell]/CLK] }
}
set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
set file [open $out/cts_clock.rpt w]
puts $file [format "registers %d insertion mean %.3f min %.3f max %.3f skew %.3f ns" [llength $registers] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
dict for {name macro} $macros {
    set registers [dict get $macro registers]
    set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
    set clock [mean_arrival [get_pins -of_objects [get_nets ${name}_clock] -filter "direction == input"]]
    puts $file [format "macro %s registers %d mean %.3f min %.3f max %.3f macro %.3f offset %.3f tap %s delays %d" \
        $name [llength $registers] [mean_arrival $registers] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $clock [expr {[mean_arrival $registers] - $clock}] \
        [[lindex [dict get $macro tap] 0] getName] [dict get $macro delays]]
}
puts $file "hold buffers $hold_buffers"
close $file
puts [exec cat $out/cts_clock.rpt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_checks.rpt

save_stage 8_cts_tree.odb
