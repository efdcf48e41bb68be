# Placement

source flow/config.tcl
source flow/common.tcl
source flow/scan.tcl
set_thread_count $NUM_CORES
load_stage 2_pdn
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Drop the buffers of synthesis, which were chosen without places
remove_buffers

# Find the coefficient channels, each between an upper macro in R0 and a lower one in MX
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach upper [$block getInsts] {
    if {[[$upper getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" || [$upper getOrient] ne "R0"} {
        continue
    }
    set top [$upper getBBox]
    foreach lower [$block getInsts] {
        set bottom [$lower getBBox]
        if {[$lower getMaster] eq [$upper getMaster] && [$lower getOrient] eq "MX"
            && [$bottom xMin] == [$top xMin] && [$bottom yMax] < [$top yMin]
            && [$top yMin] - [$bottom yMax] < round(2 * $COEF_CHANNEL * $dbu)} {
            lappend channels [list $upper $lower]
        }
    }
}

# Feed each channel through its mouth
# A net into the macros of several channels gets a buffer of its own for each
# channel, held at the mouth between the channel's two register bands. Else its
# buffer tree joins pins of stacked channels straight across the macros, which
# are closed to vertical routes, and those routes crowd into the core margin
# beside the stack.
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set band [expr {round($READ_REGISTER_BAND * $dbu)}]
set channel_of {}
foreach channel $channels {
    foreach macro $channel {
        dict set channel_of $macro $channel
    }
}
set shared_loads {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $channel_of [$iterm getInst]]} {
            dict lappend loads [dict get $channel_of [$iterm getInst]] $iterm
        }
    }
    if {[dict size $loads] > 1} {
        lappend shared_loads $loads
    }
}
foreach channel $channels {
    lassign $channel upper lower
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set region [odb::dbRegion_create $block "feed_[$upper getName]"]
    $region setRegionType INCLUSIVE
    set reach [expr {round($CHANNEL_FEED_REACH * $dbu)}]
    if {[$bottom xMin] == [$core xMin]} {
        set x1 [expr {[$bottom xMax] - $reach}]
        set x2 [$bottom xMax]
    } else {
        set x1 [$bottom xMin]
        set x2 [expr {[$bottom xMin] + $reach}]
    }
    odb::dbBox_create $region $x1 [expr {[$bottom yMax] + $halo + $band}] $x2 [expr {[$top yMin] - $halo - $band}]
    dict set feed_region $channel $region
}
set feed_buffers {}
foreach loads $shared_loads {
    dict for {channel iterms} $loads {
        set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
        set buffer [insert_buffer -buffer_cell $CHANNEL_FEED_BUFFER -load_pins $pins -buffer_name channel_feed]
        [dict get $feed_region $channel] addInst [sta::sta_to_db_inst $buffer]
        lappend feed_buffers $buffer
        dict set feed_channel [sta::sta_to_db_inst $buffer] $channel
    }
}
set_dont_touch $feed_buffers
puts "place: [llength $shared_loads] nets fed through the channel mouths by [llength $feed_buffers] buffers"

# Hold each macro's read registers in a band beside its pins
# Read data arrive late in the cycle, so the register that captures them goes
# next to the pins. In a coefficient channel each macro gets the half on its
# own side.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                lappend registers [$load getInst]
            }
        }
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo - $band}]
        set y2 [expr {[$box yMin] - $halo}]
    } else {
        set y1 [expr {[$box yMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo + $band}]
    }
    set region [odb::dbRegion_create $block "read_[$macro getName]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    foreach register $registers {
        $region addInst $register
    }
    puts "place: [llength $registers] read registers of [$macro getName] held beside its pins"
}

# Hold the units of the floorplan's arrangement in their regions
foreach region [$block getRegions] {
    set name [$region getName]
    if {![dict exists $UNIT_REGIONS $name]} {
        continue
    }
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern [dict get $UNIT_REGIONS $name] {
            if {[string match $pattern $inst_name]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    puts "place: $members cells held in $name"
}

# Spread the cells for wire length alone
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Legalize, fix the held cells and close the channels to other logic
# The soft blockages leave the channels to the read registers, their compare
# logic and the buffers that repair places. They come after the first placement,
# because the placer treats a soft blockage as closed to its own cells.
detailed_placement
foreach region [$block getRegions] {
    if {![dict exists $UNIT_REGIONS [$region getName]]} {
        foreach register [$region getRegionInsts] {
            $register setPlacementStatus FIRM
        }
    }
    odb::dbRegion_destroy $region
}
foreach channel $channels {
    lassign $channel upper lower
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set blockage [odb::dbBlockage_create $block [$bottom xMin] [$bottom yMax] [$bottom xMax] [$top yMin]]
    $blockage setSoft
    puts "place: channel between [$upper getName] and [$lower getName] kept for its own cells"
}
save_stage 3_1_global

# Buffer the ports and place again, weighted by timing
# The repair ahead of the timed placement gives the shared tie cells of
# synthesis local copies, which the timed placement would buffer instead.
buffer_ports
repair_design -case_ports
global_connect

# Weigh congestion by the capacity that the global route will have
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -skip_initial_place -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Return the repeaters of the feed nets to their channels
# The timed placement buffers these nets again and, with the channels closed to
# it, leaves the new repeaters outside, often across a macro from their loads.
set returned 0
dict for {feed channel} $feed_channel {
    lassign $channel upper lower
    set x_low [[$lower getBBox] xMin]
    set x_high [[$lower getBBox] xMax]
    set y_low [expr {[[$lower getBBox] yMax] + $halo + $band}]
    set y_high [expr {[[$upper getBBox] yMin] - $halo - $band}]
    set stages [list $feed]
    while {[llength $stages]} {
        set next {}
        foreach stage $stages {
            foreach iterm [[[$stage getFirstOutput] getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    continue
                }
                lappend next $inst
                lassign [$inst getLocation] x y
                if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
                    $inst setLocation [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}] $y_low
                    incr returned
                }
            }
        }
        set stages $next
    }
}
puts "place: $returned repeaters of the feed nets returned to their channels"
save_stage 3_2_timing

# Stitch the scan chains by the final places
# Stitching after the timed placement keeps the hops short, and keeps the long
# shift wires of a rough order out of the loads that the timed placement weighs.
scan_stitch

# Repair slew, load and setup on the final places
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
global_connect
unset_dont_touch $feed_buffers
save_stage 3_3_scan

# Legalize
detailed_placement
check_placement -verbose

# Add the spare cells last, so that the stitch and the repairs never see them
if {$SPARE_CLUSTERS} {
    source flow/spares.tcl
}
estimate_parasitics -placement
save_stage 3_place
write_verilog $RESULTS_DIR/3_place.v

check_placed_design
report_placed_design $RESULTS_DIR/3_place
