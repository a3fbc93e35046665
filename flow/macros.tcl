source flow/load.tcl
load_stage 3_pads.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set side [um [$core dx]]

# places of the plan on a 1925 um core: lower left corner and orientation; pins face south in R0, north in MX
set plan_side 1925.0
set plan {
    u_up_rxbuf      515.0  1705.0 R0
    u_up_txbuf     1240.0  1705.0 R0
    u_up_tones     1140.5  1405.0 MX
    u_arq_down_buf 1140.5  1025.0 R0
    u_dn_rxbuf        0.0     0.0 MX
    u_dn_txbuf      725.0     0.0 MX
    u_dn_tones        0.0   400.0 R0
    u_arq_up_buf      0.0   560.0 MX
}

set macros {}
foreach {name x y orient} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_core.$name.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "$name: [llength $found] macros found" }
    set inst [lindex $found 0]
    dict set macros $name [list $inst $x $y [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]] $orient]
}

# the keep-out takes its corner as a fixed block of the southeast rows and columns
set keepout $::env(KEEPOUT_UM)
dict set macros keepout [list {} [expr {$plan_side - $keepout}] 0.0 $keepout $keepout R0]

# length of the union of intervals
proc covered {spans} {
    set total 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {$high <= $reach} continue
        set total [expr {$total + $high - max($low, $reach)}]
        set reach $high
    }
    return $total
}

# macros keep their order along each axis, and the free length of their row or column scales with the core
proc moved {name axis} {
    upvar macros macros plan_side plan_side side side
    set index [expr {$axis eq "x" ? 1 : 2}]
    set other_index [expr {3 - $index}]
    set entry [dict get $macros $name]
    set low [lindex $entry $index]
    set size [lindex $entry [expr {$index + 2}]]
    set across_low [lindex $entry $other_index]
    set across_high [expr {$across_low + [lindex $entry [expr {$other_index + 2}]]}]
    set line {}
    set before {}
    dict for {other entry} $macros {
        set start [lindex $entry $index]
        set span [list $start [expr {$start + [lindex $entry [expr {$index + 2}]]}]]
        set cross_low [lindex $entry $other_index]
        set cross_high [expr {$cross_low + [lindex $entry [expr {$other_index + 2}]]}]
        if {$cross_high <= $across_low || $cross_low >= $across_high} continue
        lappend line $span
        if {[lindex $span 1] <= $low + 0.01} { lappend before $span }
    }
    set filled [covered $line]
    set ahead [covered $before]
    set factor [expr {($side - $filled) / ($plan_side - $filled)}]
    return [expr {min($ahead + ($low - $ahead) * $factor, $side - $size)}]
}

dict for {name entry} $macros {
    lassign $entry inst - - width height orient
    if {$name eq "keepout"} continue
    set x [expr {floor([moved $name x] / 0.48) * 0.48 + [um [$core xMin]]}]
    set y [expr {floor([moved $name y] / 3.78) * 3.78 + [um [$core yMin]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-16s %-34s %s at %.2f %.2f" $name [[$inst getMaster] getName] $orient $x $y]
}

# no rows under the macros, nor in a thin halo where the pins are reached
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# A narrow channel between two macros takes no cells. Its cells could only leave it along its length,
# and the global route took them straight across the macros, where the vertical layers are blocked.
set channel_limit [dbu 100.0]
set boxes [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
foreach low $boxes {
    foreach high $boxes {
        set gap [expr {[$high yMin] - [$low yMax]}]
        set left [expr {max([$low xMin], [$high xMin])}]
        set right [expr {min([$low xMax], [$high xMax])}]
        if {$gap <= 0 || $gap >= $channel_limit || $right <= $left} continue
        odb::dbBlockage_create $block $left [$low yMax] $right [$high yMin]
        puts [format "channel blocked: %.2f %.2f to %.2f %.2f" [um $left] [um [$low yMax]] [um $right] [um [$high yMin]]]
    }
}

save_stage 4_macros.odb
