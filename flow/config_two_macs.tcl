# Two-MAC outline settings

# Floorplan
# Chip integration places the two-MAC block on its released outline, so the
# die and the pins are fixed there rather than derived from the netlist.
set DIE_AREA {0 0 2121.12 1415.76}
set CORE_AREA {4.8 7.56 2116.32 1409.94}
set IO_CONSTRAINTS flow/pins_acs_two_macs.tcl
