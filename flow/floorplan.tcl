source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
read_libraries
read_verilog $out/1_synth.v
link_design $::env(TOP)
set block [ord::get_db_block]

# buffers from mapping go, repair buffers again where the placement needs them
set keep {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock] || [string match *u_scan_port* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend keep $inst
    }
}
remove_buffers
foreach inst $keep { $inst setDoNotTouch 0 }

# core side from the cell area with scan flops, at the utilization target
set cell_area 0.0
set macro_area 0.0
set cells 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL" && ![string match *u_tap* [$inst getName]]} { set master $twin }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set side [expr {sqrt(($cell_area + $macro_area) / ($::env(UTILIZATION_PCT) / 100.0))}]
# sides and margins on a common multiple of the site width and the row height, the nearest to the target
set grid [expr {8 * $row_height}]
set side [expr {round($side / $grid) * $grid}]
puts [format "floorplan: %d cells %.0f um2, macros %.0f um2, core side %.2f um" $cells $cell_area $macro_area $side]

# pad ring outside the core, seal ring outside the bond pads
set margin [expr {$::env(SEALRING_UM) + $::env(BONDPAD_UM) + $::env(PAD_LENGTH_UM) + $::env(RING_GAP_UM)}]
set margin [expr {ceil($margin / $grid) * $grid}]

# Logic added since the outline was frozen can round the side up a step; the core then keeps the frozen
# outline at a little over the target utilization.
set frozen_side [expr {floor(($::env(DIE_MAX_UM) - 2 * $margin) / $grid + 1e-6) * $grid}]
if {$side > $frozen_side} {
    puts [format "floorplan: core side %.2f um held to %.2f um by the frozen outline" $side $frozen_side]
    set side $frozen_side
}
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# keep-out in the southeast corner of the core: no rows, no cells, no signal wires
set core [$block getCoreArea]
set keep_x1 [expr {[$core xMax] - [dbu $::env(KEEPOUT_UM)]}]
set keep_y2 [expr {[$core yMin] + [dbu $::env(KEEPOUT_UM)]}]
set keep_x2 [$core xMax]
set keep_y1 [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y2} continue
    set sites [expr {($keep_x1 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
set blockage [odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $name] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

puts [format "floorplan: die %.2f um, core %.2f um at %.2f um, keep-out %s um" $die $side $margin $::env(KEEPOUT_UM)]
save_stage 2_floorplan.odb
