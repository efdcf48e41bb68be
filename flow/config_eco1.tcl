# One-MAC outline settings

# Floorplan
# Chip integration places the one-MAC block on its released outline, so the
# die and the pins are fixed there rather than derived from the netlist.
set DIE_AREA {0 0 2072.16 1385.52}
set CORE_AREA {4.8 7.56 2067.36 1379.70}
set IO_CONSTRAINTS flow/pins_acs.tcl
