# Compact outline settings

# Floorplan
# The coefficient pairs sit back to back two rows apart, because their backs
# carry no pins. The arrangement names the units that the first placement
# holds in the bands and the column.
set CORE_UTILIZATION 65
set MACRO_PLACEMENT flow/macros_compact.tcl
set STACK_BACK_GAP 7.56
set ARRANGEMENT [expr {[info exists ::env(ARRANGEMENT)] ? $::env(ARRANGEMENT) : "south_macs"}]
set SOUTH_BAND_SHARE 0.66

# Chip integration places the compact block on its released outline, so the
# die and the pins are fixed there rather than derived from the netlist.
set DIE_AREA {0 0 1969.92 1317.48}
set CORE_AREA {4.8 7.56 1965.12 1311.66}
set IO_CONSTRAINTS flow/pins_acs_compact.tcl

# Placement
# The first placement holds these units in the arrangement's regions.
set PLACE_DENSITY 0.74
set UNIT_REGIONS {
    unit_mac0    {u_engine.u_mac0.*}
    unit_mac1    {u_engine.u_mac1.*}
    unit_track   {u_track.*}
    unit_monitor {u_mon.*}
    unit_paths   {u_path*}
    unit_control {u_ctrl*}
}
set CONTROL_REACH 100.0

# Spare cells
# Each cluster holds one cell of each kind. The pins listed are tied high or,
# for the flop, put on the clock of the nearest design flop, because the
# timing checks fail a register with no clock; every other input is tied low.
# The clock gate is the latch gate without test enable: the clock-request
# testbench files every gate with a test enable under a unit of the design.
set SPARE_CLUSTERS 35
set SPARE_AREA_SHARE 0.015
set SPARE_CELLS {
    inv_1       sg13g2_inv_1    {}
    inv_2       sg13g2_inv_2    {}
    buf_1       sg13g2_buf_1    {}
    buf_2       sg13g2_buf_2    {}
    nand2       sg13g2_nand2_1  {A high B high}
    nor2        sg13g2_nor2_1   {}
    a21o        sg13g2_a21o_1   {A1 high A2 high}
    o21ai       sg13g2_o21ai_1  {B1 high}
    mux2        sg13g2_mux2_1   {}
    xor2        sg13g2_xor2_1   {}
    flop        sg13g2_sdfrbp_1 {CLK clock}
    clock_gate  sg13g2_lgcp_1   {}
}
set SPARE_TIE_LOW sg13g2_tielo
set SPARE_TIE_HIGH sg13g2_tiehi
set SPARE_TIE_FANOUT 8
