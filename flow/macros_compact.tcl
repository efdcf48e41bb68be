# Macro placement of the compact floorplan

# Stack the coefficient macros on the west and east edges
# Each pair faces its pins across a channel. The pairs sit back to back only
# STACK_BACK_GAP apart, because their backs carry no pins, and the halo
# between them would hold rows that no net can reach.
set stack_height [expr {4 * $coef_height + 2 * $COEF_CHANNEL + $STACK_BACK_GAP}]
set band_height [expr {$core_height - $stack_height - max($small_height, $two_port_height)}]
set stack_bottom [expr {$core_bottom + $SOUTH_BAND_SHARE * $band_height}]
set east_x [expr {$core_right - $coef_width}]
foreach {first x} [list 0 $core_left 4 $east_x] {
    set y $stack_bottom
    foreach {bank orient step} [list 3 MX $COEF_CHANNEL 2 R0 $STACK_BACK_GAP 1 MX $COEF_CHANNEL 0 R0 0] {
        set inst $coef([expr {$first + $bank}])
        put_macro $inst $x $y $orient
        set y [expr {[[$inst getBBox] yMax] / double($dbu) + $step}]
        set y [expr {$core_bottom + $row_height * ceil(($y - $core_bottom) / $row_height - 1e-6)}]
    }
}

# Put the history macros on the south edge, pins up, either side of the clock gap
put_macro $hist_even [expr {$core_centre - $HISTORY_GAP / 2 - $two_port_width}] $core_bottom MX
put_macro $hist_odd [expr {$core_centre + $HISTORY_GAP / 2}] $core_bottom MX

# Put the monitor macros side by side on the north edge, pins down
set monitor_width [expr {2 * $small_width + $two_port_width + 4 * $MACRO_PLACE_HALO}]
set monitor_left [expr {$core_centre - $monitor_width / 2}]
put_macro $mon_capture $monitor_left [expr {$core_top - $small_height}] R0
put_macro $mon_work [expr {$monitor_left + $small_width + 2 * $MACRO_PLACE_HALO}] [expr {$core_top - $two_port_height}] R0
put_macro $mon_power [expr {$monitor_left + $small_width + $two_port_width + 4 * $MACRO_PLACE_HALO}] [expr {$core_top - $small_height}] R0

# Keep rows out of the halos
cut_rows -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# Close the die-edge margins beside the stacks to vertical routes
# The margin holds a few tracks only, and a net that runs north or south
# there overflows it. Closed, such nets take the column, as the budget counts.
set die [$block getDieArea]
set margin_low [[$coef(3) getBBox] yMin]
set margin_high [[$coef(0) getBBox] yMax]
foreach layer {Metal2 Metal4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [$die xMin] $margin_low [[$coef(0) getBBox] xMin] $margin_high
    odb::dbObstruction_create $block $tech_layer [[$coef(4) getBBox] xMax] $margin_low [$die xMax] $margin_high
}

# Mark out the regions of the budget
# The column lies between the stacks' halos over the stacks' height, the
# bands above and below it run the full width, and each channel lies between
# a facing pair.
set west_edge [expr {[[$coef(0) getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[$coef(4) getBBox] xMin] / double($dbu)}]
set stack_low [expr {[[$coef(3) getBBox] yMin] / double($dbu)}]
set stack_high [expr {[[$coef(0) getBBox] yMax] / double($dbu)}]
set column_left [expr {$west_edge + $MACRO_PLACE_HALO}]
set column_right [expr {$east_edge - $MACRO_PLACE_HALO}]
set regions [dict create \
    north [list $core_left $stack_high $core_right $core_top] \
    column [list $column_left $stack_low $column_right $stack_high] \
    south [list $core_left $core_bottom $core_right $stack_low]]
foreach {upper lower} {0 1 2 3 4 5 6 7} {
    set top [$coef($upper) getBBox]
    set bottom [$coef($lower) getBBox]
    dict set regions channel$upper [list [expr {[$bottom xMin] / double($dbu)}] [expr {[$bottom yMax] / double($dbu)}] \
        [expr {[$bottom xMax] / double($dbu)}] [expr {[$top yMin] / double($dbu)}]]
}

# Measure the rows in each region
proc row_area {box} {
    lassign $box x1 y1 x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set width [expr {min($x2, [$row_box xMax] / double($dbu)) - max($x1, [$row_box xMin] / double($dbu))}]
        set height [expr {min($y2, [$row_box yMax] / double($dbu)) - max($y1, [$row_box yMin] / double($dbu))}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}
set channel_rows 0.0
dict for {name box} $regions {
    if {[string match channel* $name]} {
        set channel_rows [expr {$channel_rows + [row_area $box]}]
    } else {
        puts [format "floorplan: %-8s %8.2f x %7.2f um at %7.2f %7.2f, rows %7.0f um2" $name \
            [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] \
            [lindex $box 0] [lindex $box 1] [row_area $box]]
    }
}
puts [format "floorplan: channels rows %7.0f um2" $channel_rows]

# Count the vertical tracks through the column
# Only Metal2 and Metal4 run north and south, and the macros close both, so
# every net between the bands crosses between the stacks.
set crossing_tracks 0
foreach {layer adjustment} {Metal2 0.65 Metal4 0.15} {
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitchX]) / $dbu}]
    set tracks [expr {int(($east_edge - $west_edge) / $pitch)}]
    set usable [expr {int($tracks * (1.0 - $adjustment))}]
    incr crossing_tracks $usable
    puts [format "floorplan: column %.2f um wide, %s %d tracks, %d usable" [expr {$east_edge - $west_edge}] $layer $tracks $usable]
}
puts "floorplan: $crossing_tracks vertical tracks cross between the bands"

# Make the regions of the arrangement's units
# A region is closed to every other cell, so each one takes about what its
# unit needs at the placement density and leaves the rest of its band to the
# units that follow the data flow there. The placement stage fills them by
# instance name and holds them through its first pass only.
set column_middle [expr {($column_left + $column_right) / 2}]
set stack_middle [expr {($stack_low + $stack_high) / 2}]
set even_left [expr {[[$hist_even getBBox] xMin] / double($dbu)}]
set odd_right [expr {[[$hist_odd getBBox] xMax] / double($dbu)}]
set control_left [expr {$column_left - $CONTROL_REACH}]
set control_right [expr {$column_right + $CONTROL_REACH}]
set unit_boxes [dict create \
    south_macs [dict create \
        unit_mac0 [list $even_left $core_bottom $core_centre $stack_low] \
        unit_mac1 [list $core_centre $core_bottom $odd_right $stack_low] \
        unit_track [list $column_middle $stack_low $column_right $stack_high] \
        unit_paths [list $core_left $core_bottom $even_left $stack_low] \
        unit_control [list $control_left $stack_high $control_right $core_top] \
        unit_monitor [list $core_left $stack_high $control_left $core_top $control_right $stack_high $core_right $core_top]] \
    column_macs [dict create \
        unit_mac0 [list $column_left $stack_middle $column_right $stack_high] \
        unit_mac1 [list $column_left $stack_low $column_right $stack_middle] \
        unit_track [list $core_centre $core_bottom $odd_right $stack_low] \
        unit_paths [list $core_left $core_bottom $even_left $stack_low] \
        unit_control [list $control_left $stack_high $control_right $core_top] \
        unit_monitor [list $core_left $stack_high $control_left $core_top $control_right $stack_high $core_right $core_top]]]
dict for {name box} [dict get $unit_boxes $ARRANGEMENT] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach {x1 y1 x2 y2} $box {
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        puts [format "floorplan: region %-12s %7.2f %7.2f to %7.2f %7.2f, rows %7.0f um2" $name $x1 $y1 $x2 $y2 \
            [row_area [list $x1 $y1 $x2 $y2]]]
    }
}
