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
