set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }

# The timing model as a cell: its pins and its arcs by role. report_lib_cell is not used, because OpenSTA
# crashes on the clock tree path arcs that write_timing_model writes.
read_liberty $views/raintree_chip_$corner.lib
set model [get_lib_cells -quiet raintree_chip_$corner/raintree_chip]
if {[llength $model] != 1} {
    puts "views: FAIL raintree_chip_$corner.lib holds no cell raintree_chip"
    exit 1
}
set roles {}
foreach arcs [$model timing_arc_sets] { dict incr roles [$arcs role] }
set pins [llength [get_lib_pins raintree_chip_$corner/raintree_chip/*]]
puts "views: raintree_chip_$corner.lib has $pins pins and arcs $roles"
if {![dict exists $roles setup] || ![dict exists $roles "Reg Clk to Q"]} {
    puts "views: FAIL raintree_chip_$corner.lib has no setup or no clock-to-output arc"
    exit 1
}

# the power-aware netlist: the standard cells' Liberty has no supply pins, and the I/O fillers and corners no timing
suppress_msg 198 201
read_verilog $views/raintree_chip.v
link_design raintree_chip

# Every driver with a load carries parasitics but those of the port nets, which join a port, its bond pad
# and its pad pin by abutment. Spare cells and the clock tree's dummy loads drive nothing.
read_spef $views/raintree_chip_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "views: FAIL no annotation report for raintree_chip_$corner.spef"
    exit 1
}
set ports {}
foreach object [concat [get_ports *] [get_pins u_pad_*/pad]] { lappend ports [get_full_name $object] }
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match " *" $line] || $name in $ports} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "views: raintree_chip_$corner.spef annotates every loaded driver but the port nets ($count unannotated, $unloaded of them without a load)"
if {[llength $missing] || $partial > 0} {
    puts "views: FAIL [llength $missing] loaded drivers without parasitics and $partial partly without, for example [lrange $missing 0 4]"
    exit 1
}
