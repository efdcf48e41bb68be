# Routing

source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES

set ::clock_tree_built 1
load_stage_corners 4_cts
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route globally on the capacity that detailed routing leaves
# Metal2 and Metal3 lose most, because pin access and the rails' via
# stacks crowd them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $RESULTS_DIR/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_corners grt

# Repair on the global routes and update them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect the gates of long nets with diodes
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

save_stage 5_1_grt
report_corners grt
write_stage_reports 5_1_grt

# Stop here unless setup is within reach of the ECO
# Global routes read about as slow as extraction on the open outlines, but
# up to 0.6 ns slower on the compact one, whose detours through its crowded
# bands extraction does not repeat, so only a miss of more than 0.3 ns stops.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < -0.3e-9 || $hold_slack < -0.05e-9} {
    error [format "route: setup slack %.3f ns and hold slack %.3f ns at global route, detailed routing not started" \
        [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
}

# Route in detail, with nothing above Metal5
detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $RESULTS_DIR/5_2_route.drc.rpt \
    -verbose 1

# Repair the antennas that the detailed routes show
set violations [check_antennas -report_file $RESULTS_DIR/5_2_route.antenna.rpt]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    puts "route: $violations antenna violations, repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route \
        -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $RESULTS_DIR/5_2_route.drc.rpt \
        -verbose 1
    set violations [check_antennas -report_file $RESULTS_DIR/5_2_route.antenna.rpt]
}
puts "route: $violations antenna violations"

# Count what the router left
set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"
save_stage 5_route
write_verilog $RESULTS_DIR/5_route.v
