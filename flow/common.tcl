# Stage procedures

proc read_design_views {} {
    global TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef $ADDITIONAL_LEFS {
        read_lef $lef
    }
    foreach lib $SLOW_LIB_FILES {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global SDC_FILE SET_RC_TCL DONT_USE_CELLS
    read_sdc $SDC_FILE
    source $SET_RC_TCL
    set_dont_use $DONT_USE_CELLS
}

proc load_stage {name} {
    global SLOW_LIB_FILES RESULTS_DIR
    foreach lib $SLOW_LIB_FILES {
        read_liberty $lib
    }
    read_db $RESULTS_DIR/$name.odb
    read_constraints_strict
}

# Find the chip's feed points on the built grid
# The chip feeds each rail at the core centre and a quarter of the core width
# and height in from each corner, on that rail's TopMetal1 strap nearest to
# each point.
proc feed_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set points {}
    foreach name {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps $box
                }
            }
        }
        foreach {share_x share_y} {0.25 0.25 0.75 0.25 0.5 0.5 0.25 0.75 0.75 0.75} {
            set x [expr {[$core xMin] + $share_x * [$core dx]}]
            set y [expr {round([$core yMin] + $share_y * [$core dy])}]
            set best ""
            foreach box $straps {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$y >= [$box yMin] && $y <= [$box yMax] && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
                    set best $centre
                }
            }
            if {$best eq ""} {
                error "grid: no TopMetal1 strap of $name reaches y [expr {double($y) / $dbu}]"
            }
            dict lappend points $name [list [format %.2f [expr {double($best) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
        }
    }
    return $points
}

proc save_stage {name} {
    global RESULTS_DIR
    write_db $RESULTS_DIR/$name.odb
    write_def $RESULTS_DIR/$name.def
    puts "stage: wrote $RESULTS_DIR/$name.odb and .def"
}

# Stop at a constraint whose pattern matches nothing
# The queries of the constraints are wrapped while they are read, because
# the timer only warns of an empty match and drops the constraint.
proc read_constraints_strict {} {
    set queries {get_ports get_pins get_nets get_cells get_clocks}
    foreach query $queries {
        rename $query ::loose_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_constraints} message]
    foreach query $queries {
        rename $query {}
        rename ::loose_$query $query
    }
    if {$failed} {
        error $message
    }
}

# Hold the placed design to what the flow must leave
proc check_placed_design {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults 0

    # Check that every endpoint is constrained
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
    if {[regexp -nocase {unconstrained|unclocked|no clock} $unconstrained]} {
        puts $unconstrained
        puts "check: FAIL endpoints without constraints"
        incr faults
    } else {
        puts "check: pass every endpoint is constrained"
    }

    # Check that the macros are fixed inside the core, upright or mirrored, and apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced] || [$inst getOrient] ni {R0 MX}
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: FAIL macro $name at [$box xMin] [$box yMin] [$inst getOrient]"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin]
                && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
                puts "check: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    puts "check: [llength $macros] macros checked"

    # Check that every supply pin is on its net and the grid is whole
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open} {
        incr faults
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "check: FAIL grid of $net: $message"
            incr faults
        }
    }
    puts "check: $open supply pins open"

    if {$faults} {
        error "check: $faults faults in the placed design"
    }
    puts "check: placed design passes"
}

# Report timing, the SRAM read paths and the area of a stage
proc report_placed_design {prefix} {
    report_design_area
    report_wns
    report_tns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 10 -format end > $prefix.endpoints.txt
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $prefix.paths.txt
    report_sram_reads $prefix.sram_read.txt
    report_checks -path_delay max
    report_check_types -max_slew -max_capacitance -max_fanout > $prefix.limits.txt
}

# Write the worst read path of each SRAM port
proc report_sram_reads {path} {
    set file [open $path w]
    puts $file [format "%-46s %-4s %6s  %s" macro port slack endpoint]
    set macros [lmap cell [get_cells -hierarchical *u_mem*] { list [get_full_name $cell] $cell }]
    foreach entry [lsort -index 0 $macros] {
        lassign $entry inst cell
        if {![string match RM_IHPSG13* [get_property $cell ref_name]]} {
            continue
        }
        foreach port {A B} {
            set pins [get_pins -quiet $inst/${port}_DOUT*]
            if {![llength $pins]} {
                continue
            }
            foreach ending [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
                puts $file [format "%-46s %-4s %6.2f  %s" $inst $port [get_property $ending slack] [get_full_name [get_property $ending endpoint]]]
            }
        }
    }
    close $file
    puts "report: wrote $path"
}
