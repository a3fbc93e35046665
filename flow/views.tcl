set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)
set spef $views/raintree_chip_$corner.spef

# one corner alone in the session: with several loaded, every arc of a model takes the slow corner's clock-to-output
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
source $::env(RC_TCL)
set block [ord::get_db_block]

# Signal nets with wires decide between extraction and a placement estimate. The port nets are left out,
# because each joins its port, bond pad and pad pin by abutment and has no wire.
set signal 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "views: $corner, $routed of $signal signal nets routed"

# Parasitics as the flow's last stages extract them: the kit's cut resistances, then the one
# nominal model of the rules scaled to max RC at the slow corner and min RC at the fast one.
set extracted [expr {$routed == $signal}]
if {$extracted} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(RCX_CUT_OHMS) { [$tech findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {[llength $::env(VIEWS_RC_FACTORS)] != 2} { error "views: no resistance and capacitance factors for $corner" }
    lassign $::env(VIEWS_RC_FACTORS) res cap
    adjust_rc -res_factor $res -cc_factor $cap -gndc_factor $cap
    write_spef $spef
    puts "views: $corner parasitics extracted, resistance scaled by $res and capacitance by $cap"
} elseif {$::env(VIEWS_ESTIMATE) eq "1"} {
    estimate_parasitics -placement -spef_file $spef
    puts "views: $corner parasitics are a placement estimate at nominal RC, not an extraction"
} else {
    error "views: [expr {$signal - $routed}] of $signal signal nets of $::env(VIEWS_ODB) have no wires; set VIEWS_ESTIMATE=1 to accept placement estimates"
}
read_spef $spef

# timing model from the mission-mode constraints without the board's driving cell, which the model would
# otherwise count into every input arc; a placed database has no tree, so its clocks stay ideal
set ::clock_tree_built $extracted
read_sdc $::env(VIEWS_SDC)
if {$extracted} { set_propagated_clock [all_clocks] }
puts [format "views: %s worst setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name raintree_chip_$corner -cell_name raintree_chip $views/raintree_chip_$corner.lib
puts "views: $corner timing model written"
