# Timing ECO on the routed design

source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES

set ::clock_tree_built 1
load_stage_corners 6_1_fill
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# Write the unchanged design as the final one before anything is extracted
save_stage 6_final

# Read the parasitics of the routed wires, the sign-off's where given
# Both corners get the nominal extraction otherwise.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $RESULTS_DIR/6_1_fill.spef
    read_spef -corner slow $RESULTS_DIR/6_1_fill.spef
    read_spef -corner fast $RESULTS_DIR/6_1_fill.spef
}
report_corners eco
write_stage_reports 6_final

# Count the misses
# A margin above 0 makes the ECO repair ends that meet by less.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]

# Note every cell's master, place, status and nets
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
}

# Repair on the routed wires
# The sign-off's extraction reads up to 10% more wire capacitance on long nets
# than this one (a buf_1 driving 660 um read 0.28 pF here and 0.307 pF there,
# against 0.30), so every driver keeps 15% of its capacitance limit in hand.
# The timing targets lie 0.03 ns past the margins, because rerouted nets come
# out a little longer than their estimates.
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 15}]
remove_fillers
global_route -start_incremental
repair_design -cap_margin $cap_margin
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limits > 0} {
    repair_timing -setup -setup_margin [expr {$setup_margin + 0.03}]
    repair_timing -hold -hold_margin [expr {$hold_margin + 0.03}]
}

# Keep the filled design where no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr changed
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        incr changed
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr changed
    }
}
if {$changed == 0} {
    puts "eco: no cell changed, the final design is the filled one"
    exit
}
puts "eco: $changed cells added, removed or resized"

# Legalize the new and resized cells around the others
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            dict set kept $name $status
        }
    }
}
detailed_placement
dict for {name status} $kept {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Take the wires off every net whose pins were added, moved or removed
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [lindex [dict get $before $name] 3] {
            dict set touched $net_name 1
        }
    }
}
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $kept] cells kept in place, $rerouted nets to reroute"

# Route the changed nets and fill again
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $RESULTS_DIR/6_2_eco.drc.rpt \
    -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $RESULTS_DIR/6_2_eco.antenna.rpt]
puts "eco: $markers violations and $antennas antenna violations after detailed routing"
if {$markers || $antennas} {
    error "eco: the rerouted layout breaks $markers rules and $antennas antenna ratios"
}

save_stage 6_final

# Time the repaired design on fresh parasitics
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef
read_spef -corner slow $RESULTS_DIR/6_final.spef
read_spef -corner fast $RESULTS_DIR/6_final.spef
report_corners eco
write_stage_reports 6_final
