# Netlist of a final database

read_db $::env(LAYOUT_DB)

# Write it without the fill cells, as the hand-off netlist is written
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) from $::env(LAYOUT_DB)"
