source flow/load.tcl
set ::eco 1
source flow/decap.tcl
load_stage 10_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# free sites of every row, as sorted intervals; rows cut around the macros share their y
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {![dict exists $rows [$box yMin]]} { dict set rows [$box yMin] [list $row {} $site_width {}] }
    set entry [dict get $rows [$box yMin]]
    dict set rows [$box yMin] [lreplace $entry 1 1 [concat [lindex $entry 1] [list [list [$box xMin] [$box xMax]]]]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set base [tcl::mathfunc::min {*}[dict keys $rows]]
set boxes [lmap inst [$block getInsts] { if {![$inst isPlaced]} continue; $inst getBBox }]
# the placement blockages over the narrow macro channels keep rows that take no cell
foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
foreach box $boxes {
    set first [expr {$base + (([$box yMin] - $base) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $rows $y]} continue
        set entry [dict get $rows $y]
        dict set rows $y [lreplace $entry 3 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]]
    }
}
set free {}
dict for {y entry} $rows {
    lassign $entry row segments site_width taken
    set gaps {}
    set spans [lsort -integer -index 0 $taken]
    foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment reach x_max
        foreach span $spans {
            lassign $span low high
            if {$high <= $reach || $low >= $x_max} continue
            if {$low > $reach} { lappend gaps [list $reach $low] }
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $x_max} { lappend gaps [list $reach $x_max] }
    }
    dict set free $y [list $row $site_width $gaps]
}

# nearest free spot of a given width to a point; the chosen interval is taken
proc take_spot {x y width} {
    upvar free free
    set best {}
    dict for {row_y entry} $free {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        lassign $entry row site_width gaps
        set origin [[$row getBBox] xMin]
        set index 0
        foreach gap $gaps {
            # a gap that starts at a blockage edge starts off the site grid
            lassign $gap low high
            set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$origin + (($high - $origin) / $site_width) * $site_width}]
            if {$last - $first >= $width} {
                set spot [expr {min(max($x - $width / 2, $first), $last - $width)}]
                set spot [expr {$origin + (($spot - $origin) / $site_width) * $site_width}]
                set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $index $spot] }
            }
            incr index
        }
    }
    if {$best eq ""} { error "no free row site of width $width near $x $y" }
    lassign $best cost row_y index spot
    lassign [dict get $free $row_y] row site_width gaps
    lassign [lindex $gaps $index] low high
    set pieces {}
    if {$spot > $low} { lappend pieces [list $low $spot] }
    if {$spot + $width < $high} { lappend pieces [list [expr {$spot + $width}] $high] }
    dict set free $row_y [list $row $site_width [lreplace $gaps $index $index {*}$pieces]]
    return [list $row $spot $row_y]
}

# one cluster of spare gates and a flop, each input on a tie cell of at most 8 loads
set tie_master [$db findMaster $::env(SPARE_TIE)]
proc add_cluster {index x y} {
    upvar block block db db free free tie_master tie_master
    set members {}
    set inputs {}
    set count 0
    foreach name [concat [lsort -decreasing -command {apply {{a b} {
        upvar db db
        expr {[[$db findMaster $a] getWidth] - [[$db findMaster $b] getWidth]}
    }}} $::env(SPARE_CELLS)] $::env(SPARE_TIE) $::env(SPARE_TIE)] {
        set master [$db findMaster $name]
        lassign [take_spot $x $y [$master getWidth]] row spot row_y
        set inst [odb::dbInst_create $block $master spare_${index}_[incr count]]
        $inst setOrient [$row getOrient]
        $inst setLocation $spot $row_y
        $inst setPlacementStatus FIRM
        lappend members $inst
        if {$name ne $::env(SPARE_TIE)} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    set ties [lrange $members end-1 end]
    set half [expr {([llength $inputs] + 1) / 2}]
    foreach tie $ties part [list [lrange $inputs 0 [expr {$half - 1}]] [lrange $inputs $half end]] {
        set net [odb::dbNet_create $block [$tie getName]_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm $part { $iterm connect $net }
    }
    foreach inst $members { $inst setDoNotTouch 1 }
    return $members
}

proc center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

global_route -start_incremental

# clusters on a grid of at most the pitch over the core, where rows are
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / [dbu $::env(SPARE_PITCH_UM)]))}]
set lines [expr {int(ceil(double([$core dy]) / [dbu $::env(SPARE_PITCH_UM)]))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $lines}]
set reach [dbu $::env(SPARE_REACH_UM)]
set clusters {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + $pitch_y * $line + $pitch_y / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $pitch_x * $column + $pitch_x / 2}]
        set near 0
        dict for {row_y entry} $free {
            if {abs($row_y - $y) < $pitch_y / 4 && [llength [lindex $entry 2]]} { set near 1; break }
        }
        if {!$near} continue
        set members [add_cluster [llength $clusters] $x $y]
        lappend clusters [center $members]
    }
}
set on_grid [llength $clusters]

# more clusters until every flop is within reach of one
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops [center $inst]
    }
}
foreach flop $flops {
    lassign $flop x y
    set covered 0
    foreach cluster $clusters {
        if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) <= $reach} { set covered 1; break }
    }
    if {$covered} continue
    set members [add_cluster [llength $clusters] $x $y]
    lappend clusters [center $members]
}
puts [format "spares: %d clusters, %d on the %s um grid, %d flops" [llength $clusters] $on_grid $::env(SPARE_PITCH_UM) [llength $flops]]

connect_supplies
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/spares_congestion.rpt
detailed_route -output_drc $out/spares_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/spares_antennas.rpt

save_stage 11_spares.odb
