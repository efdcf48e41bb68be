# Engineering change 1 on the routed release database

source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES
set START_DB [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/6_final.odb"}]
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set ::clock_tree_built 1
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $START_DB
read_constraints_strict
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco1: [dict size $before] cells in $START_DB"

# Start incremental global routing before the netlist changes
global_route -start_incremental

# Find the one register whose name matches a pattern
# The database keeps the escapes of the netlist's names, so they are taken out
# before a name is matched.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc register_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# Decide which register inputs take the frame restart in place of the restart
# Inside the monitor the frame logic takes it, and the publish, the side
# registers, their clock gates and the clock request keep the restart. Scan
# inputs keep the chain.
proc takes_frame_restart {iterm} {
    set name [plain_name [$iterm getInst]]
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
        return 0
    }
    if {![string match u_mon.* $name]} {
        return 0
    }
    if {[regexp {^u_mon\.(publish|clock_request)} $name]} {
        return 0
    }
    if {[regexp {^u_mon\.g_result\[\d\]\.(upper_q|lower_q|u_cg_side)} $name]} {
        return 0
    }
    return 1
}

# Classify a gate by the register inputs that its output reaches
# The result holds 1 for reaching a frame-restart input and 1 for reaching another.
proc reach {inst} {
    global reach_of
    set name [$inst getName]
    if {[info exists reach_of($name)]} {
        return $reach_of($name)
    }
    set reach_of($name) {0 0}
    set frame 0
    set other 0
    set net [output_net $inst]
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set other 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_endpoint $sink]} {
                if {[takes_frame_restart $iterm]} {
                    set frame 1
                } else {
                    set other 1
                }
            } else {
                lassign [reach $sink] sink_frame sink_other
                set frame [expr {$frame || $sink_frame}]
                set other [expr {$other || $sink_other}]
            }
        }
    }
    set reach_of($name) [list $frame $other]
    return $reach_of($name)
}

# Collect the gates that a net reaches before the registers
proc forward_gates {net} {
    set gates {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || [is_endpoint $sink] || [dict exists $seen [$sink getName]]} {
                continue
            }
            dict set seen [$sink getName] 1
            lappend gates $sink
            set out [output_net $sink]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
    return $gates
}

proc new_cell {master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm [output_pin $master]] connect $net
    lappend ::added $inst
    return $inst
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "eco1: [$master getName] has no output"
}

# Hold each disabled path's monitor frame dropped
# The frame restart of path p is its restart or its clear enable bit. Gates
# that feed both kinds of register inputs are copied, and the copy takes the
# frame restart.
set added {}
set touched {}
set rewired 0
set anchors {}
for {set path 0} {$path < 4} {incr path} {
    set restart [output_net [register_named "^u_path$path\\.restart_q\[\$\]"]]
    set enable [output_net [register_named "^u_regs\\.path_enable\\\[$path\\\]\[\$\]"]]
    array unset reach_of

    set frame_restart [new_cell sg13g2_nand2b_1 eco1_frame_restart_$path]
    [$frame_restart findITerm A_N] connect $restart
    [$frame_restart findITerm B] connect $enable
    set replacement [dict create [$restart getName] [output_net $frame_restart]]

    set gates [forward_gates $restart]
    set frame_gates {}
    set shared_gates {}
    foreach gate $gates {
        lassign [reach $gate] frame other
        if {$frame && $other} {
            lappend shared_gates $gate
        } elseif {$frame} {
            lappend frame_gates $gate
        }
    }
    puts "eco1: path $path: [llength $gates] gates after the restart, [llength $frame_gates] frame only, [llength $shared_gates] shared"

    # Copy the shared gates
    set index 0
    set copies {}
    foreach gate $shared_gates {
        set copy [new_cell [[$gate getMaster] getName] eco1_path${path}_copy$index]
        dict set replacement [[output_net $gate] getName] [output_net $copy]
        lappend copies $gate $copy
        dict set anchors [$copy getName] [$gate getName]
        puts "eco1: path $path: [$copy getName] copies [$gate getName] ([[$gate getMaster] getName])"
        incr index
    }
    foreach {gate copy} $copies {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set target [expr {[dict exists $replacement [$net getName]] ? [dict get $replacement [$net getName]] : $net}]
            [$copy findITerm [[$iterm getMTerm] getName]] connect $target
        }
    }

    # Move the frame-only gates and the frame registers to the new signals
    set moves {}
    foreach gate $frame_gates {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $replacement [[$iterm getNet] getName]]} {
                lappend moves $iterm
            }
        }
    }
    foreach name [dict keys $replacement] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal] && [is_endpoint [$iterm getInst]] && [takes_frame_restart $iterm]} {
                lappend moves $iterm
            }
        }
    }
    foreach iterm $moves {
        set target [dict get $replacement [[$iterm getNet] getName]]
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $target
        incr rewired
    }
    dict set anchors [$frame_restart getName] ""

    # Clear capturing and capture_pending while the enable bit is clear
    foreach register {capturing capture_pending} {
        set flop [register_named "^u_mon\\.$register\\\[$path\\\]\[\$\]"]
        set data [$flop findITerm D]
        set gate [new_cell sg13g2_and2_1 eco1_${register}_${path}_clear]
        [$gate findITerm A] connect [$data getNet]
        [$gate findITerm B] connect $enable
        $data disconnect
        $data connect [output_net $gate]
        dict set anchors [$gate getName] [$flop getName]
    }
}
puts "eco1: [llength $added] cells added, $rewired register and gate inputs moved"

# Keep every driver that gained loads within the library's fanout limit of 8
# A buffer takes the new loads, and also the old loads nearest to them while
# the driver still has too many.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc place_of {inst} {
    global anchors before
    set block [ord::get_db_block]
    if {[dict exists $anchors [$inst getName]] && [dict get $anchors [$inst getName]] ne ""} {
        set inst [$block findInst [dict get $anchors [$inst getName]]]
    }
    if {![dict exists $before [$inst getName]]} {
        return ""
    }
    return [$inst getLocation]
}

set max_fanout 8
set checked {}
set buffers 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $checked [$net getName]]} {
            continue
        }
        dict set checked [$net getName] 1
        set count [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
        if {$count <= $max_fanout} {
            continue
        }
        set buffer [new_cell sg13g2_buf_2 eco1_fanout$buffers]
        dict set anchors [$buffer getName] ""
        incr buffers
        set new_loads {}
        set old_loads {}
        foreach load [loads $net] {
            if {[string match eco1_* [[$load getInst] getName]]} {
                lappend new_loads $load
            } else {
                lappend old_loads $load
            }
        }
        set sum_x 0
        set sum_y 0
        set places 0
        foreach load $new_loads {
            set place [place_of [$load getInst]]
            if {$place ne ""} {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr places
            }
        }
        set centre_x [expr {$places ? $sum_x / $places : 0}]
        set centre_y [expr {$places ? $sum_y / $places : 0}]
        set ranked {}
        foreach load $old_loads {
            lassign [[$load getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $load]
        }
        set moved $new_loads
        foreach entry [lsort -integer -index 0 $ranked] {
            if {$count - [llength $moved] + 1 <= $max_fanout} {
                break
            }
            lappend moved [lindex $entry 1]
        }
        foreach load $moved {
            $load disconnect
            $load connect [output_net $buffer]
        }
        [$buffer findITerm A] connect $net
        dict set touched [$net getName] 1
        puts "eco1: [$buffer getName] takes [llength $moved] of the [$net getName] net's $count loads"
    }
}

# Place each new cell in the nearest run of fill cells beside its anchor
# The anchor is the copied gate or the register fed; the frame restart gate
# goes to the middle of its loads.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $FILL_CELLS} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
}
dict for {y fills} $rows {
    dict set rows $y [lsort -integer -index 0 $fills]
}
set removed_fill {}
foreach inst $added {
    set anchor [dict get $anchors [$inst getName]]
    if {$anchor ne ""} {
        lassign [[$block findInst $anchor] getLocation] target_x target_y
    } else {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[output_net $inst] getITerms] {
            set sink [$iterm getInst]
            if {![$sink isPlaced] && [dict exists $anchors [$sink getName]] && [dict get $anchors [$sink getName]] ne ""} {
                set sink [$block findInst [dict get $anchors [$sink getName]]]
            }
            if {[$iterm isInputSignal] && [$sink isPlaced]} {
                lassign [$sink getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        set target_x [expr {$sum_x / $count}]
        set target_y [expr {$sum_y / $count}]
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y fills} $rows {
        if {abs($y - $target_y) > 40 * $dbu} {
            continue
        }
        for {set first 0} {$first < [llength $fills]} {incr first} {
            set start [lindex $fills $first 0]
            set end [lindex $fills $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < [llength $fills] && [lindex $fills [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $fills $last 1]
            }
            if {$end - $start >= $width} {
                set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $y $first $last $start]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free sites near [$inst getName]"
    }
    lassign $best distance y first last x
    set fills [dict get $rows $y]
    set orient [[$block findInst [lindex $fills $first 2]] getOrient]
    foreach fill [lrange $fills $first $last] {
        set fill_inst [$block findInst [lindex $fill 2]]
        lappend removed_fill [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
    }
    dict set rows $y [lreplace $fills $first $last]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco1: placed %s (%s) at %.2f %.2f, %.1f um from its anchor" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
}
global_connect
puts "eco1: [llength $removed_fill] fill cells taken out"
check_placement -verbose

# Take the wires off every net whose pins changed
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco1: $rerouted nets to route"

# Route the changed nets and fill the gaps again
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $RESULTS_DIR/6_eco1.drc.rpt \
    -verbose 1
set antennas [check_antennas -report_file $RESULTS_DIR/6_eco1.antenna.rpt]
if {$antennas} {
    repair_antennas
    detailed_route \
        -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $RESULTS_DIR/6_eco1.drc.rpt \
        -verbose 1
}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Check the wiring, the rules and the antennas
set markers_file $RESULTS_DIR/6_final.drc.rpt
drt::check_drc -output_file $markers_file
set markers 0
set report [open $markers_file]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
set antennas [check_antennas -report_file $RESULTS_DIR/6_final.antenna.rpt]
puts "eco1: $markers rule violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "eco1: the changed layout breaks $markers rules and $antennas antenna ratios"
}

# Count what changed against the start
set kept 0
set moved {}
set resized {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        } elseif {[$inst getLocation] ne $location} {
            lappend moved $name
        } else {
            incr kept
        }
    } else {
        lappend new_cells $name
    }
}
set gone 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
    }
}
puts "eco1: [llength $new_cells] cells added ([llength $added] logic, the rest fill), $gone removed (fill), [llength $resized] resized, [llength $moved] moved, $kept unchanged"
puts "eco1: $rerouted nets routed again"
if {[llength $moved] || [llength $resized]} {
    error "eco1: start cells moved or resized: [lrange [concat $moved $resized] 0 9]"
}

save_stage 6_final
write_verilog $RESULTS_DIR/6_final.v
