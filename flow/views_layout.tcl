set views $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)

# abstract of the chip: its outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $views/raintree_chip.lef

# every cell with a simulation model, so the bond pads stay out
write_verilog -include_pwr_gnd -remove_cells {bondpad_*} $views/raintree_chip.v
puts "views: abstract and power-aware netlist written"
