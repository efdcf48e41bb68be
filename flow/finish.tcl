# Fill and finished database

source flow/config.tcl
source flow/common.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES

set ::clock_tree_built 1
load_stage 5_route

# Fill the rows with plain fill cells
# Decap cells are left out, because their Metal1 breaks rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check the wiring, the rules and the antennas of the routed layout
set markers_file $RESULTS_DIR/6_1_fill.drc.rpt
drt::check_drc -output_file $markers_file
set markers 0
set report [open $markers_file]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "finish: $markers rule violations"
set antennas [check_antennas -report_file $RESULTS_DIR/6_1_fill.antenna.rpt]
puts "finish: $antennas antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {$markers || $antennas} {
    error "finish: the routed layout breaks $markers rules and $antennas antenna ratios"
}

save_stage 6_1_fill
