# Clocks and electrical limits

# Define the core and host clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold every net to the library's fanout limit
set_max_fanout 8 [current_design]

# Drive inputs and load outputs as the chip does
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
