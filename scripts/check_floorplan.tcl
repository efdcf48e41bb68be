# Floorplan and scan check

source flow/config.tcl
source flow/common.tcl

# Take the floorplan and placed DEFs of the flow, unless others are named
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$RESULTS_DIR/1_1_floorplan.def"}]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$RESULTS_DIR/3_place.def"}]
set misses 0

proc verdict {passed text} {
    global misses
    if {$passed} {
        puts "check: pass $text"
    } else {
        puts "check: MISS $text"
        incr misses
    }
}

proc load_def {def} {
    global TECH_LEF SC_LEF ADDITIONAL_LEFS
    if {[ord::db_has_tech]} {
        ord::clear
    }
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef $ADDITIONAL_LEFS {
        read_lef $lef
    }
    read_def $def
    puts "check: read $def"
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc chains_on {domains clock} {
    expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}
}

# Check the utilization of the floorplan
load_def $floorplan_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - $CORE_UTILIZATION) <= 1.0}] \
    [format "floorplan utilization %.1f%% against %d%%" $utilization $CORE_UTILIZATION]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
verdict [expr {abs($core_height / $core_width - $CORE_ASPECT_RATIO) <= 0.01}] \
    [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# Check the placed design from here on
load_def $layout_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($MACRO_PLACE_HALO * [$block getDbUnitsPerMicron])}]

# Check the released outline, where the level keeps one
proc box_um {box} {
    format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
if {[llength $DIE_AREA]} {
    set wanted_die [format "%.2f %.2f %.2f %.2f" {*}$DIE_AREA]
    set wanted_core [format "%.2f %.2f %.2f %.2f" {*}$CORE_AREA]
    verdict [expr {[box_um $die] eq $wanted_die}] "die [box_um $die] um on the released outline $wanted_die"
    verdict [expr {[box_um $core] eq $wanted_core}] "core [box_um $core] um on the released core $wanted_core"
}

# Check every signal pin against the released placement, in its order
# The level's file is read with place_pin standing for a recorder.
if {$IO_CONSTRAINTS ne ""} {
    set released {}
    rename place_pin ::layout_place_pin
    proc place_pin {args} {
        global released
        set options [lsearch -all -inline -not -exact $args -placed_status]
        dict set released [dict get $options -pin_name] \
            [list [dict get $options -layer] {*}[dict get $options -location] {*}[dict get $options -pin_size]]
    }
    source $IO_CONSTRAINTS
    rename place_pin {}
    rename ::layout_place_pin place_pin
    set built {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        dict set built [$bterm getName] [list [[$box getTechLayer] getName] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
            [microns [$box dx]] [microns [$box dy]]]
    }
    set moved 0
    dict for {name place} $released {
        if {![dict exists $built $name]} {
            puts "check: MISS pin $name of $IO_CONSTRAINTS is not in the layout"
            incr moved
            continue
        }
        set here [dict get $built $name]
        set same [expr {[lindex $here 0] eq [lindex $place 0]}]
        foreach a [lrange $here 1 end] b [lrange $place 1 end] {
            set same [expr {$same && abs($a - $b) < 0.0005}]
        }
        if {!$same} {
            puts "check: MISS pin $name at {$here}, released at {$place}"
            incr moved
        }
    }
    foreach name [dict keys $built] {
        if {![dict exists $released $name]} {
            puts "check: MISS pin $name of the layout is not in $IO_CONSTRAINTS"
        }
    }
    verdict [expr {$moved == 0 && [dict size $built] == [dict size $released]}] \
        "[expr {[dict size $released] - $moved}] of [dict size $built] signal pins where $IO_CONSTRAINTS puts them"
    verdict [expr {[dict keys $built] eq [dict keys $released]}] "pin order of $IO_CONSTRAINTS"
}

# Check the macros: count, orientation, inside the core
set placed_macros [macros]
verdict [expr {[llength $placed_macros] == 13}] "[llength $placed_macros] macros"
foreach inst $placed_macros {
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] in {R0 MX}}] "[$inst getName] orientation [$inst getOrient]"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                   && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] inside the core"
}

# Check the halos: no row and no cell within a halo of a macro
set intruders 0
set cut_rows 0
foreach inst $placed_macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr cut_rows
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set area [$cell getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr intruders
        }
    }
}
verdict [expr {$cut_rows == 0}] "no row within $MACRO_PLACE_HALO um of a macro ($cut_rows found)"
verdict [expr {$intruders == 0}] "no cell within $MACRO_PLACE_HALO um of a macro ($intruders found)"

# Check a soft blockage in each channel between facing coefficient macros
set channels 0
set channel [expr {round(($COEF_CHANNEL + 4) * [$block getDbUnitsPerMicron])}]
foreach upper $placed_macros {
    set top [$upper getBBox]
    foreach lower $placed_macros {
        set bottom [$lower getBBox]
        if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || [$lower getMaster] ne [$upper getMaster]
            || [$bottom xMin] != [$top xMin] || [$bottom yMax] >= [$top yMin]
            || [$top yMin] - [$bottom yMax] > $channel} {
            continue
        }
        incr channels
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area xMin] <= [$bottom xMin] && [$area xMax] >= [$bottom xMax]
                && [$area yMin] <= [$bottom yMax] && [$area yMax] >= [$top yMin]} {
                set covered 1
            }
        }
        verdict $covered "soft blockage over the channel between [$upper getName] and [$lower getName]"
    }
}
verdict [expr {$channels == 4}] "$channels coefficient channels"

# Check the pin sides
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set gap [expr {round($HISTORY_GAP * [$block getDbUnitsPerMicron] / 2)}]
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    switch -glob -- $name {
        in_* { set wanted west; set good [expr {$side eq "west"}] }
        out_* { set wanted east; set good [expr {$side eq "east"}] }
        host_* { set wanted "south, west half"; set good [expr {$side eq "south" && $x < $centre}] }
        clk - rst_n - hclk - hrst_n { set wanted "south centre"; set good [expr {$side eq "south" && abs($x - $centre) <= $gap}] }
        default { set wanted "south, east half"; set good [expr {$side eq "south" && $x > $centre}] }
    }
    if {!$good} {
        puts "check: MISS pin $name on the $side side, not $wanted"
    }
    dict lappend sides $wanted $good
}
dict for {wanted results} $sides {
    verdict [expr {0 ni $results}] "[llength $results] pins $wanted"
}

# Check the routing layers of the pins and of the grid
set low [[[$block getTech] findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high [[[$block getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
verdict [expr {$low >= 1 && $high <= 5}] "signal layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER within Metal1 to Metal5"
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr pin_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {"TopMetal2" ni [dict keys $pin_layers] && "TopMetal2" ni [dict keys $supply_layers]}] \
    "pins on [lsort [dict keys $pin_layers]], grid on [lsort [dict keys $supply_layers]], none on TopMetal2"
verdict [expr {[lsort [dict keys $supply_layers]] eq {Metal1 Metal5 TopMetal1}}] "grid on Metal1, Metal5 and TopMetal1"

# Check the feed points of the sign-off configuration against the built grid
set config_file [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/acs_feed_points.toml"}]
set file [open $config_file]
set configured {}
set name ""
foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> name]} {
        dict set configured $name {}
    } elseif {[regexp {^\]} $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
        dict lappend configured $name [list $layer [format %.2f $x] [format %.2f $y]]
    }
}
close $file
dict for {name points} [feed_points] {
    set built [lsort [lmap point $points { list TopMetal1 {*}$point }]]
    set given [expr {[dict exists $configured $name] ? [lsort [dict get $configured $name]] : {}}]
    if {$given ne $built} {
        puts "check: $config_file gives $name at {$given}"
        puts "check: the grid puts $name at {$built}"
    }
    verdict [expr {$given eq $built}] "[llength $given] feed points of $name in $config_file on its TopMetal1 straps"
}

# Trace a clock net back to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}

# Follow a chain from a net to the next scan flop or the scan output
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set frontier $next
    }
    return {}
}

# Check the scan chains: count, domains, every flop once, the last flop
# Spare flops are held in reset and belong to no chain, so they are
# counted apart and must not turn up on one.
set scan_flops {}
set spare_flops {}
set spare_cells 0
foreach inst [$block getInsts] {
    set spare [string match spare_* [$inst getName]]
    incr spare_cells $spare
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {$spare} {
            dict set spare_flops $inst 0
        } else {
            dict set scan_flops $inst 0
        }
    }
}
if {$spare_cells} {
    puts "check: $spare_cells spare cells, [dict size $spare_flops] of them scan flops that belong on no chain\
        (spare cells for metal-only changes: inputs tied, flops held in reset, on no chain)"
}
set domains {}
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set step [next_in_chain $net]
        if {[lindex $step 0] eq "port"} {
            set end [lindex $step 1]
            break
        }
        if {[lindex $step 0] ne "flop" || $length > [dict size $scan_flops]} {
            break
        }
        set flop [lindex $step 1]
        if {[dict exists $spare_flops $flop]} {
            dict incr spare_flops $flop
        } else {
            dict incr scan_flops $flop
        }
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        set last $flop
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    set domain [dict keys $clocks]
    verdict [expr {$end eq "scan_out\[$index\]" && [llength $domain] == 1}] \
        "chain $index: $length flops on [join $domain {, }] to [expr {$end eq {} ? {no scan output} : $end}]"
    if {$last ne ""} {
        verdict [expr {![string match *stage1_q* [$last getName]]}] "chain $index does not end on a synchronizer's first stage"
    }
    dict lappend domains [join $domain ,] $index
    incr chained $length
}
verdict [expr {$index == $SCAN_CHAINS_CORE + $SCAN_CHAINS_HOST}] "$index chains"
verdict [expr {[chains_on $domains clk] == $SCAN_CHAINS_CORE}] "[chains_on $domains clk] chains on clk"
verdict [expr {[chains_on $domains hclk] == $SCAN_CHAINS_HOST}] "[chains_on $domains hclk] chains on hclk"
set once [llength [lsearch -all -exact [dict values $scan_flops] 1]]
verdict [expr {$once == [dict size $scan_flops] && $chained == $once}] "$once of [dict size $scan_flops] scan flops on exactly one chain"
if {$spare_cells} {
    set chained_spares [lsearch -all -inline -not -exact [dict values $spare_flops] 0]
    verdict [expr {[llength $chained_spares] == 0}] \
        "[llength $chained_spares] of [dict size $spare_flops] spare flops on a chain"
}

if {$misses} {
    puts "check: $misses misses"
    exit 1
}
puts "check: floorplan and scan pass"
