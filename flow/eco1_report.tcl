# Timing and limits of the changed design

# The change edits the database directly, which the timer of that session
# does not follow, so the changed design is timed in a session of its own.
source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES

set ::clock_tree_built 1
load_stage_corners 6_final

# Time on fresh parasitics of the routed wires
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef
read_spef -corner slow $RESULTS_DIR/6_final.spef
read_spef -corner fast $RESULTS_DIR/6_final.spef
report_corners eco1
write_stage_reports 6_final

# Stop at a limit that the change broke
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco1: setup slack %.3f ns, hold slack %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]
if {$limits || $setup_slack < 0 || $hold_slack < 0} {
    error "eco1: the changed design misses timing or breaks $limits limits"
}
