set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_OUT)

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }

# the LVS netlist: the standard cells' Liberty has no supply pins, and the pad ring's corner cells no timing
suppress_msg 198 201
read_verilog $views/raintree_chip_lvs.v
link_design raintree_chip
puts "views: raintree_chip_lvs.v links [llength [get_cells *]] cells"

# the mode's constraints as sign-off reads them, from the project's root
read_sdc $views/raintree_$mode.sdc
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
puts "views: raintree_$mode.sdc defines the clocks [lsort $clocks]"
if {![llength $clocks]} {
    puts "views: FAIL raintree_$mode.sdc defines no clock"
    exit 1
}
