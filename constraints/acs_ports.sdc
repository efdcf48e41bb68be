# Port budgets at the functional clocks

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival hclk]

# Take IF samples from the tuner paths
set_input_delay {*}$core_edge -max 3.0 [get_ports {in_valid* in_i* in_q*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {in_valid* in_i* in_q*}]

# Send filtered samples toward the demodulator
set_output_delay {*}$core_edge -max 3.4 [get_ports {out_valid* out_i* out_q*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out_valid* out_i* out_q*}]

# Serve the host register port
set_input_delay {*}$host_edge -max 10.0 [get_ports {host_req host_we host_addr* host_wdata*}]
set_input_delay {*}$host_edge -min 0.0 [get_ports {host_req host_we host_addr* host_wdata*}]
set_output_delay {*}$host_edge -max 10.0 [get_ports {host_ack host_rdata*}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {host_ack host_rdata*}]

# Give the test ports the tester's share of the period
# Chain 7 runs on hclk, the other chains on clk.
set test_core_delay [expr {0.4 * $clk_period}]
set test_host_delay [expr {0.4 * $hclk_period}]
set_input_delay {*}$core_edge -max $test_core_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max $test_core_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$host_edge -max $test_host_delay [get_ports {scan_in[7]}]
set_input_delay {*}$host_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -max $test_host_delay [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[7]}]
