# Clock tree and timing repair

source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES

load_stage_corners 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports that placement left bare
# The scan chains reach their ports after placement has buffered the
# others, and a port must not meet logic without a buffer between.
buffer_ports -inputs -outputs

# Move the root clock gates to the middle of their clock's registers
# Each root gate then starts its branch where the clock's trunk ends, so
# that the gated branches are about as long as the free ones.
foreach port {clk hclk} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [all_registers -clock $port -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set root_x [expr {$sum_x / $count}]
    set root_y [expr {$sum_y / $count}]
    set step 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$gate findITerm GCLK] eq "NULL"} {
            continue
        }
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {$root_x + $step}] $root_y
        $gate setPlacementStatus PLACED
        set step [expr {$step + $width}]
        puts [format "cts: root gate %s at %.1f %.1f" [$gate getName] \
            [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    }
}
detailed_placement
estimate_parasitics -placement

# Build the trees of clk and hclk
# Fanout stays within the library's limit of 8, leaves included. The
# layout tool's own bounds on skew come from the tools' make include.
set tree_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    {*}$tree_options
repair_clock_nets

# Time the built tree and move the port budgets with it
set ::clock_tree_built 1
read_constraints_strict
estimate_parasitics -placement

report_corners cts

# Repair setup and hold at both corners
# Every end keeps 0.1 ns of hold in hand. The SRAMs' inputs need it, because
# estimated wires read their hold more kindly than extraction does.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check that every SRAM clock pin is on the tree and no net drives over 8 pins
set faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[string match *CLK $pin_name] && ![llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
            puts "cts: FAIL [$inst getName]/$pin_name has no clock"
            incr faults
        }
    }
}
set fanout [sta::max_fanout_violation_count]
if {$fanout} {
    puts "cts: FAIL $fanout pins drive more than their fanout limit"
    incr faults
}
if {$faults} {
    error "cts: $faults faults in the clock tree"
}
puts "cts: every SRAM clock pin is on the tree, fanout within its limit"

save_stage 4_cts
write_sdc $RESULTS_DIR/4_cts.sdc

# Report the repaired tree
report_corners cts
write_stage_reports 4_cts
