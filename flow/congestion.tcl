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

# Report the coefficient reads from the channel registers to each MAC's operand registers
set channel_registers [get_cells -quiet {u_engine.u_coef_bank.g_macro*.data_q*}]
set file [open $RESULTS_DIR/3_place.coef_paths.txt w]
foreach mac {u_mac0 u_mac1} {
    set operand_registers [get_cells -quiet "u_engine.$mac.coef_*_q*"]
    if {![llength $channel_registers] || ![llength $operand_registers]} {
        puts $file "$mac: no coefficient operand registers"
        continue
    }
    puts $file "$mac: [llength $channel_registers] channel registers to [llength $operand_registers] operand registers"
    foreach path [find_timing_paths -from $channel_registers -to $operand_registers -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        puts $file [format "  %6.3f ns  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $file
puts "report: wrote $RESULTS_DIR/3_place.coef_paths.txt"
