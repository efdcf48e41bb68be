# Timing at both corners

# Load a stage with the slow and fast libraries, the macros' views in both
proc load_stage_corners {name} {
    global SLOW_LIB_FILES FAST_LIB_FILES RESULTS_DIR
    define_corners slow fast
    foreach lib $SLOW_LIB_FILES {
        read_liberty -corner slow $lib
    }
    foreach lib $FAST_LIB_FILES {
        read_liberty -corner fast $lib
    }
    read_db $RESULTS_DIR/$name.odb
    read_constraints_strict
}

# Print the worst setup and hold slack of each corner, the tree and the size
proc report_corners {stage} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts "$stage: $corner $check no path"
                continue
            }
            set path [lindex $paths 0]
            puts [format "%s: %s %s slack %.3f ns at %s" $stage $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "$stage: setup tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
    puts "$stage: hold tns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
    foreach corner {slow fast} {
        report_clock_latency -corner $corner
    }
    set block [ord::get_db_block]
    set cells 0
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            incr fillers
        } else {
            incr cells
        }
    }
    puts "$stage: $cells cells, $fillers fill cells"
    report_design_area
}

# Write the path and limit reports of a stage
proc write_stage_reports {stage} {
    global RESULTS_DIR
    set prefix $RESULTS_DIR/$stage
    report_checks -path_delay max -group_path_count 5 -format end > $prefix.endpoints.txt
    report_checks -path_delay min -group_path_count 5 -format end >> $prefix.endpoints.txt
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -fields {slew capacitance fanout} > $prefix.$corner.paths.txt
        report_checks -corner $corner -path_delay min -fields {slew capacitance fanout} >> $prefix.$corner.paths.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
    report_check_types -clock_gating_setup -clock_gating_hold -recovery -removal -min_pulse_width > $prefix.checks.txt
}
