# Mondego-ACS scan shift mode

set clk_period 40.0
set hclk_period 40.0
source constraints/acs_clocks.sdc

# Hold scan on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival hclk]

# Drive and sample every port at the tester's share of the shift period
# Chain 7 shifts on hclk, so scan_in[7] and scan_out[7] go with the host port.
set shift_delay [expr {0.4 * $clk_period}]
set core_inputs [get_ports {in_valid* in_i* in_q* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_valid* out_i* out_q* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set host_inputs [get_ports {host_req host_we host_addr* host_wdata* scan_in[7]}]
set host_outputs [get_ports {host_ack host_rdata* scan_out[7]}]
set_input_delay {*}$core_edge -max $shift_delay $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $shift_delay $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$host_edge -max $shift_delay $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_output_delay {*}$host_edge -max $shift_delay $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

source constraints/acs_crossings.sdc
