source flow/load.tcl

# supply pins of the cells added after routing; global_connect stops with a segmentation fault on the
# routed chip
proc connect_supplies {} {
    set block [ord::get_db_block]
    set power [$block findNet VDD]
    set ground [$block findNet VSS]
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm getNet] ne "NULL" || $type ni {POWER GROUND}} continue
            set net [expr {$type eq "POWER" ? $power : $ground}]
            # the spare cells are dont_touch, which bars a new connection
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $kept
            incr count
        }
    }
    puts "supplies: $count pins connected"
}

# decap in every gap that takes one, plain fill in the rest
proc insert_decap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # free intervals of every row; rows cut around the macros share their y
    set rows {}
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base [tcl::mathfunc::min {*}[dict keys $rows]]
    set taken {}
    set boxes [lmap inst [$block getInsts] { if {![$inst isPlaced]} continue; $inst getBBox }]
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach box $boxes {
        set first [expr {$base + (([$box yMin] - $base) / $row_height) * $row_height}]
        for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    # widest cells first; each gap takes as many decap sites as its width allows
    set decaps [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
    }}} $::env(DECAP_CELLS)]
    set fills [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
    }}} $::env(FILL_CELLS)]
    lassign [lmap name $decaps { $db findMaster $name }] large small
    set count 0
    dict for {y segments} $rows {
        set spans {}
        if {[dict exists $taken $y]} { set spans [lsort -integer -index 0 [dict get $taken $y]] }
        foreach row $segments {
            set site [[$row getSite] getWidth]
            set orient [$row getOrient]
            set reach [[$row getBBox] xMin]
            set end [[$row getBBox] xMax]
            set gaps {}
            foreach span $spans {
                lassign $span low high
                if {$high <= $reach || $low >= $end} continue
                if {$low > $reach} { lappend gaps [list $reach $low] }
                set reach [expr {max($reach, $high)}]
            }
            if {$reach < $end} { lappend gaps [list $reach $end] }
            foreach gap $gaps {
                # a gap that starts at a blockage edge starts off the site grid
                lassign $gap x high
                set origin [[$row getBBox] xMin]
                set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
                set high [expr {$origin + (($high - $origin) / $site) * $site}]
                if {$high <= $x} continue
                set width [expr {$high - $x}]
                set best {0 0 0}
                for {set smalls 0} {$smalls * [$small getWidth] <= $width && $smalls < 7} {incr smalls} {
                    set larges [expr {($width - $smalls * [$small getWidth]) / [$large getWidth]}]
                    set used [expr {$larges * [$large getWidth] + $smalls * [$small getWidth]}]
                    if {$used > [lindex $best 0]} { set best [list $used $larges $smalls] }
                }
                lassign $best used larges smalls
                set cells [concat [lrepeat $larges $large] [lrepeat $smalls $small]]
                set rest [expr {$width - $used}]
                foreach name $fills {
                    set master [$db findMaster $name]
                    while {[$master getWidth] <= $rest} {
                        lappend cells $master
                        set rest [expr {$rest - [$master getWidth]}]
                    }
                }
                foreach master $cells {
                    set prefix [expr {[string match *decap* [$master getName]] ? "DECAP" : "FILL"}]
                    set inst [odb::dbInst_create $block $master ${prefix}_[incr count]]
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x [$master getWidth]
                }
            }
        }
    }
    connect_supplies

    # The router's checker sees decap metal against the wires that were routed before it (M1.b): each decap
    # under a marker becomes plain fill cells of its width, and the check runs again.
    set swapped 0
    for {set round 0} {$round < 4} {incr round} {
        set report $::env(FLOW_OUT)/decap_drc_$round.rpt
        drt::check_drc -output_file $report -marker_name decap_$round
        set boxes {}
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
                lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
            }
        }
        close $file
        puts "decap: round $round, [llength $boxes] markers"
        if {![llength $boxes]} break

        set decaps {}
        foreach inst [$block getInsts] {
            if {[string match DECAP_* [$inst getName]]} { lappend decaps $inst }
        }
        set found {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach inst $decaps {
                set cell [$inst getBBox]
                if {[$cell xMax] < $x1 || [$cell xMin] > $x2 || [$cell yMax] < $y1 || [$cell yMin] > $y2} continue
                dict set found [$inst getName] $inst
            }
        }
        if {![dict size $found]} break
        dict for {name inst} $found {
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set width [[$inst getMaster] getWidth]
            odb::dbInst_destroy $inst
            set piece 0
            foreach fill $fills {
                set master [$db findMaster $fill]
                while {[$master getWidth] <= $width} {
                    set cell [odb::dbInst_create $block $master ${name}_fill[incr piece]]
                    $cell setOrient $orient
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    incr x [$master getWidth]
                    set width [expr {$width - [$master getWidth]}]
                }
            }
            incr swapped
        }
        connect_supplies
    }
    puts "decap: $swapped decap cells replaced by plain fill"
}

# Parasitics as sign-off reads them: the kit's extraction rules and cut resistances, then max RC at the
# slow corner and min RC at the fast one. With nominal RC at both corners the flow saw -0.548 ns where
# sign-off saw -0.884 ns. The cut resistances are put back after extraction, so the database keeps the
# technology's own.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    set kept {}
    foreach {layer ohms} $::env(RCX_CUT_OHMS) {
        dict set kept $layer [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_KIT_RULES)
    lassign $::env(RCX_SLOW_FACTORS) res cap
    adjust_rc -res_factor $res -cc_factor $cap -gndc_factor $cap
    write_spef $::env(FLOW_OUT)/${name}_slow.spef
    lassign $::env(RCX_FAST_FACTORS) fast_res fast_cap
    adjust_rc -res_factor [expr {$fast_res / $res}] -cc_factor [expr {$fast_cap / $cap}] -gndc_factor [expr {$fast_cap / $cap}]
    write_spef $::env(FLOW_OUT)/${name}_fast.spef
    dict for {layer ohms} $kept { [$tech findLayer $layer] setResistance $ohms }
}
if {[info exists ::eco]} return

load_stage 11_spares.odb
set_thread_count $::env(THREADS)
insert_decap
check_placement -verbose
save_stage 12_decap.odb

# parasitics for the last timing fixes, taken after the checkpoint because extraction drops the router's patches
extract_corners 12_decap
