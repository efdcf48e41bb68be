# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Measure the synthesized cell area
set synthesized_area 0.0
set master_area {}
set netlist [open $SYNTH_NETLIST]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} {
        continue
    }
    if {![dict exists $master_area $name]} {
        set master [$db findMaster $name]
        if {$master eq "NULL" || [$master isBlock]} {
            dict set master_area $name 0.0
        } else {
            dict set master_area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set synthesized_area [expr {$synthesized_area + [dict get $master_area $name]}]
}
close $netlist

# Size one cluster, its ties included
# Each unused input is tied to the value that lets the others through, so an
# ECO rewires only the inputs it uses. The flop's clock pin is not tied,
# because the placement check fails a register whose clock is held constant.
# It takes the clock of the nearest design flop, which costs the tree little
# and stops with its neighbours when their clock is gated. The flop is held in
# reset and the clock gate is closed, so no spare output ever switches.
set cluster_area 0.0
set tied_inputs {low {} high {}}
foreach {kind master_name pin_values} $SPARE_CELLS {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: the library has no cell $master_name"
    }
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach mterm [$master getMTerms] {
        set pin_name [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set value [expr {[dict exists $pin_values $pin_name] ? [dict get $pin_values $pin_name] : "low"}]
        if {$value ne "clock"} {
            dict lappend tied_inputs $value [list $kind $pin_name]
        }
    }
}
set tie_masters [list low [$db findMaster $SPARE_TIE_LOW] high [$db findMaster $SPARE_TIE_HIGH]]
set tie_groups {}
dict for {value pins} $tied_inputs {
    set count [expr {([llength $pins] + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT}]
    set size [expr {$count ? ([llength $pins] + $count - 1) / $count : 0}]
    for {set index 0} {$index < $count} {incr index} {
        lappend tie_groups [list $value $index [lrange $pins [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
        set master [dict get $tie_masters $value]
        set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Check the clusters against the area target
set clusters $SPARE_CLUSTERS
set target_area [expr {$SPARE_AREA_SHARE * $synthesized_area}]
puts [format "spares: %.0f um2 of synthesized cells, %d clusters of %.1f um2 for the %.1f%% target of %.0f um2" \
    $synthesized_area $clusters $cluster_area [expr {100 * $SPARE_AREA_SHARE}] $target_area]
if {abs($clusters * $cluster_area - $target_area) > $cluster_area} {
    error "spares: $clusters clusters miss the area target by more than one cluster"
}

# Collect the areas closed to spares
# These are the coefficient channels, which the soft blockages mark, and every
# macro with its halo.
set closed {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_area 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lassign [lrepeat 4 [expr {round($MACRO_PLACE_HALO * $dbu)}]] left bottom right top
    } else {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }
    lappend closed [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    incr macro_area [expr {[$box dx] * [$box dy]}]
}

proc inside_closed {x y} {
    foreach box $::closed {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return $box
        }
    }
    return ""
}

# Cut the core into tiles of about one cluster's share of the open area
set tile [expr {sqrt((double([$core dx]) * [$core dy] - $macro_area) / $clusters)}]
set columns [expr {max(1, round([$core dx] / $tile))}]
set rows [expr {max(1, round([$core dy] / $tile))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]

# Weigh each tile by the area of the logic placed in it
set tile_area {}
set tile_cells {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {[inside_closed $x $y] ne ""} {
        continue
    }
    set key [list [expr {min($columns - 1, ($x - [$core xMin]) / $tile_width)}] \
        [expr {min($rows - 1, ($y - [$core yMin]) / $tile_height)}]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set tile_area $key [expr {[dict exists $tile_area $key] ? [dict get $tile_area $key] + $area : $area}]
    dict lappend tile_cells $key [list $x $y $area]
    set logic_area [expr {$logic_area + $area}]
}

# Give out the clusters by largest remainder
set shares {}
set given 0
dict for {key area} $tile_area {
    set quota [expr {$clusters * $area / $logic_area}]
    set whole [expr {int($quota)}]
    lappend shares [list $key $whole [expr {$quota - $whole}]]
    incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $clusters} {incr index} {
    lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
    incr given
}

# Find the centre of each cluster's share of its tile's logic
# A tile with several clusters is cut along its wider side into slices of equal
# logic area, one cluster at the weighted centre of each.
set centres {}
set axis [expr {$tile_width >= $tile_height ? 0 : 1}]
foreach share [lsort -integer -index {0 1} [lsort -integer -index {0 0} $shares]] {
    lassign $share key count
    if {!$count} {
        continue
    }
    set slice [expr {[dict get $tile_area $key] / $count}]
    set sums [lrepeat $count {0.0 0.0 0.0}]
    set before 0.0
    foreach cell [lsort -integer -index $axis [dict get $tile_cells $key]] {
        lassign $cell x y area
        set part [expr {min($count - 1, int($before / $slice))}]
        lassign [lindex $sums $part] sum_area sum_x sum_y
        lset sums $part [list [expr {$sum_area + $area}] [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}]]
        set before [expr {$before + $area}]
    }
    foreach sum $sums {
        lassign $sum sum_area sum_x sum_y
        lappend centres [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}] $key]
    }
}

# Move a centre out of any closed area to its nearest edge
set margin [expr {round(2 * $dbu)}]
for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] x y key
    for {set round 0} {$round < 8} {incr round} {
        set box [inside_closed $x $y]
        if {$box eq ""} {
            break
        }
        lassign $box x1 y1 x2 y2
        set moves [list \
            [list [expr {$x - $x1}] [expr {$x1 - $margin}] $y] \
            [list [expr {$x2 - $x}] [expr {$x2 + $margin}] $y] \
            [list [expr {$y - $y1}] $x [expr {$y1 - $margin}]] \
            [list [expr {$y2 - $y}] $x [expr {$y2 + $margin}]]]
        foreach move [lsort -integer -index 0 $moves] {
            lassign $move distance new_x new_y
            if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
                set x $new_x
                set y $new_y
                break
            }
        }
    }
    if {[inside_closed $x $y] ne ""} {
        error "spares: cluster $index finds no open place near its tile $key"
    }
    lset centres $index [list $x $y $key]
}

# Note the place and clock of every design flop
set design_flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [$inst findITerm GCLK] eq "NULL"
        && [$clock getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend design_flops [list $x $y [$clock getNet]]
    }
}

# Create the clusters, their ties and tie nets
set spares {}
set clocked {}
set cluster_clock {}
set tie_nets {}
set kinds {}
for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] x y
    set prefix [format spare_c%02d $index]
    set nearest ""
    foreach flop $design_flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set clock_net $net
        }
    }
    set made {}
    foreach {kind master_name pin_values} $SPARE_CELLS {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set made $kind $inst
        lappend spares $inst
        dict lappend kinds $master_name $inst
        dict for {pin_name value} $pin_values {
            if {$value eq "clock"} {
                [$inst findITerm $pin_name] connect $clock_net
                lappend clocked $inst
                dict set cluster_clock $prefix [$clock_net getName]
            }
        }
    }
    foreach group $tie_groups {
        lassign $group level number pins
        set master [dict get $tie_masters $level]
        set tie [odb::dbInst_create $block $master ${prefix}_[dict get {low tielo high tiehi} $level]_$number]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        dict lappend kinds [$master getName] $tie
        set net [odb::dbNet_create $block ${prefix}_tie_${level}_$number]
        [$tie getFirstOutput] connect $net
        foreach pin $pins {
            lassign $pin kind pin_name
            [[dict get $made $kind] findITerm $pin_name] connect $net
        }
        lappend tie_nets $net
    }
}
global_connect

# Legalize the spares around every other cell
# Hard blockages close the channels and halos for this step alone, so that
# no spare is pushed into them. The other cells are locked and get their
# own status back afterwards.
set held {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set fences [lmap box $closed { odb::dbBlockage_create $block {*}$box }]
detailed_placement
foreach fence $fences {
    odb::dbBlockage_destroy $fence
}
dict for {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Check that no spare sits in a closed area and hold them in place
foreach inst $spares {
    set box [$inst getBBox]
    foreach area $closed {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            error "spares: [$inst getName] lies in a channel or macro halo"
        }
    }
    $inst setPlacementStatus FIRM
}

# Keep later repairs off the spares
# The flops are left free because the clock tree builder stops at a sink that
# must not be touched. With tied inputs and open outputs no repair reaches them.
set untouched {}
foreach inst $spares {
    if {$inst ni $clocked} {
        lappend untouched [$inst getName]
    }
}
set_dont_touch $untouched
set_dont_touch [lmap net $tie_nets { $net getName }]

# Report the clusters
set total_area 0.0
dict for {master_name insts} $kinds {
    set master [$db findMaster $master_name]
    set area [expr {[llength $insts] * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    puts [format "spares: %4d %-18s %8.1f um2" [llength $insts] $master_name $area]
}
puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of the synthesized cell area" \
    [llength $spares] [llength $centres] $total_area [expr {100 * $total_area / $synthesized_area}]]
for {set index 0} {$index < [llength $centres]} {incr index} {
    set prefix [format spare_c%02d $index]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set reach 0.0
    lassign [lindex $centres $index] x y key
    foreach inst $spares {
        if {[string match ${prefix}_* [$inst getName]]} {
            set box [$inst getBBox]
            set inst_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set inst_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set sum_x [expr {$sum_x + $inst_x}]
            set sum_y [expr {$sum_y + $inst_y}]
            set reach [expr {max($reach, abs($inst_x - $x) + abs($inst_y - $y))}]
            incr count
        }
    }
    set clock [expr {[dict exists $cluster_clock $prefix] ? [dict get $cluster_clock $prefix] : "none"}]
    puts [format "spares: %s tile %-6s centre %7.1f %7.1f, cells within %5.1f um of its target, clock %s" $prefix \
        [join $key ,] [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] [expr {$reach / $dbu}] $clock]
}
