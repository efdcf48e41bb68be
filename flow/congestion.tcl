# Congestion and timing over global routes

source flow/config.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
load_stage 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route on the layer adjustments that detailed routing needs on this kit
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $RESULTS_DIR/3_place.congestion.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -path_group clk -group_path_count 20 -format end > $RESULTS_DIR/3_place.routed_endpoints.txt
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} > $RESULTS_DIR/3_place.routed_paths.txt
report_sram_reads $RESULTS_DIR/3_place.routed_sram_read.txt
