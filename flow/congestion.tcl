# Congestion and timing over global routes

source flow/config.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
load_stage 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route on the layer adjustments that detailed routing needs on this kit
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -allow_congestion -congestion_report_file $RESULTS_DIR/3_place.congestion.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -path_group clk -group_path_count 20 -format end > $RESULTS_DIR/3_place.routed_endpoints.txt
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} > $RESULTS_DIR/3_place.routed_paths.txt
report_checks -path_delay max -through [get_pins -quiet *u_mem/?_DOUT*] -group_path_count 4 > $RESULTS_DIR/3_place.routed_sram_read.txt
