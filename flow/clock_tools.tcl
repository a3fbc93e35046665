# The fanout limit of 8 binds clock nets too, and a net that the tree builder leaves with more sinks
# (small gated branches, the TAP's falling-edge registers behind an inverter) is split here. Sinks are
# halved across their longer spread until each group has 8 at most and spans the cluster diameter at
# most; each group gets a buffer at its centre. Where that gives more than 8 buffers, the buffers are
# grouped again in the same way, so that every net of the split keeps the limit.
proc split_sinks {loads limit} {
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= 8 && $spread_x + $spread_y <= $limit)} { return [list $loads] }
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
    }} $index] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# the diameter binds the groups of sinks, and the count alone the groups of buffers above them
proc split_clock_net {net master prefix} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set limit [dbu $::env(CTS_CLUSTER_DIAMETER)]
    set added 0
    while 1 {
        set groups [split_sinks $loads $limit]
        if {[llength $groups] == 1 && [llength $loads] <= 8} break
        set inputs {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / [llength $group])}]
            set name ${prefix}[incr ::clock_split_count]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${name}_net]
            $leaf setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf
            }
            [$buffer findITerm X] connect $leaf
            [$buffer findITerm A] connect $net
            lappend inputs [$buffer findITerm A]
            incr added
        }
        set loads $inputs
        set limit 1e15
    }
    return $added
}

# A register hung on a net far from its driver sees the slope of the whole wire: the tree builder and the
# resizer left some 700 to 1,200 um from their driver (clock pin slew up to 215 ps at typical, against
# 150 ps). Such sinks, grouped by the cluster diameter, each get a buffer beside them.
proc reach_far_sinks {master prefix} {
    set block [ord::get_db_block]
    set reach [dbu $::env(CTS_SINK_REACH_UM)]
    set added 0
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far $iterm }
        }
        if {![llength $far]} continue
        foreach group [split_sinks $far [dbu $::env(CTS_CLUSTER_DIAMETER)]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / [llength $group])}]
            set name ${prefix}[incr ::clock_split_count]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${name}_net]
            $leaf setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf
            }
            [$buffer findITerm X] connect $leaf
            [$buffer findITerm A] connect $net
            incr added
        }
    }
    puts "clock sinks: $added buffers beside sinks over $::env(CTS_SINK_REACH_UM) um from their driver"
    return $added
}

# Each macro is clocked ahead of the mean of the registers at its pins (its hold requirement exceeds a
# flop's clock-to-output). The taps and delay cells of the clock tree stage leave it up to 0.2 ns from
# the aim, so the tap and drive buffers of every macro are then tried at each drive strength, all macros
# at once since their clocks are apart, and each macro keeps the sizes nearest the aim. A resized cell
# loses its nets' estimate, so each trial is estimated afresh.
proc macro_registers {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} { lappend inputs $pin } elseif {[$iterm isOutputSignal]} { lappend outputs $pin }
    }
    set clock_pins {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
        lappend clock_pins [get_pins [get_full_name $cell]/CLK]
    }
    return [lsort -unique $clock_pins]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc macro_offset {macro registers} {
    set clock_pins [get_pins -of_objects [get_nets ${macro}_clock] -filter "direction == input"]
    return [expr {[mean_arrival $registers] - [mean_arrival $clock_pins]}]
}

proc trim_macro_clocks {aim delay_sizes tap_sizes drive_sizes} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        if {[$block findNet ${macro}_clock] eq "NULL"} continue
        foreach role {tap drive} { [$block findInst ${macro}_clock_$role] setDoNotTouch 0 }
        set registers [macro_registers $inst]
        dict set macros $macro [dict create registers $registers before [macro_offset $macro $registers] trials {}]
    }
    # the delay cells first, each macro keeping its best size, then the tap and drive buffers
    foreach delay $delay_sizes {
        foreach cell [get_cells -quiet *_clock_delay*] { replace_cell $cell $delay }
        estimate_parasitics -placement
        foreach macro [dict keys $macros] {
            set entry [dict get $macros $macro]
            dict lappend entry delays [list [macro_offset $macro [dict get $entry registers]] $delay]
            dict set macros $macro $entry
        }
    }
    dict for {macro entry} $macros {
        set best [lindex [lsort -command [list apply {{aim a b} {
            expr {abs([lindex $a 0] - $aim) < abs([lindex $b 0] - $aim) ? -1 : 1}
        }} $aim] [dict get $entry delays]] 0]
        foreach cell [get_cells -quiet ${macro}_clock_delay*] { replace_cell $cell [lindex $best 1] }
    }
    foreach tap $tap_sizes {
        foreach drive $drive_sizes {
            dict for {macro entry} $macros {
                replace_cell [get_cells ${macro}_clock_tap] $tap
                replace_cell [get_cells ${macro}_clock_drive] $drive
            }
            estimate_parasitics -placement
            foreach macro [dict keys $macros] {
                set entry [dict get $macros $macro]
                dict lappend entry trials [list [macro_offset $macro [dict get $entry registers]] $tap $drive]
                dict set macros $macro $entry
            }
        }
    }
    set file [open $::env(FLOW_OUT)/macro_clocks.rpt w]
    dict for {macro entry} $macros {
        set best [lindex [lsort -command [list apply {{aim a b} {
            expr {abs([lindex $a 0] - $aim) < abs([lindex $b 0] - $aim) ? -1 : 1}
        }} $aim] [dict get $entry trials]] 0]
        lassign $best offset tap drive
        replace_cell [get_cells ${macro}_clock_tap] $tap
        replace_cell [get_cells ${macro}_clock_drive] $drive
        foreach role {tap drive} { [$block findInst ${macro}_clock_$role] setDoNotTouch 1 }
        set delays [lsort -unique [lmap cell [get_cells -quiet ${macro}_clock_delay*] { get_property $cell ref_name }]]
        puts $file [format "%s offset %.3f ns, trimmed to %.3f ns with %s and %s, delay cells %s" $macro \
            [dict get $entry before] $offset $tap $drive [expr {[llength $delays] ? $delays : "none"}]]
    }
    close $file
    estimate_parasitics -placement
    puts [exec cat $::env(FLOW_OUT)/macro_clocks.rpt]
}
