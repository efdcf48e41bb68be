# Macro placement of the release floorplan

# Stack the coefficient macros on the west and east edges
# Each pair faces its pins across a channel, and the pairs sit back to back
# two halos apart. The stacks share the height that the monitor row leaves
# between the south band and the monitor band.
set stack_height [expr {4 * $coef_height + 2 * $COEF_CHANNEL + 2 * $MACRO_PLACE_HALO}]
set spare_height [expr {$core_height - $stack_height - max($small_height, $two_port_height)}]
set stack_bottom [expr {$core_bottom + $SOUTH_BAND_SHARE * $spare_height}]
set pair_step [expr {2 * $coef_height + $COEF_CHANNEL + 2 * $MACRO_PLACE_HALO}]
set east_x [expr {$core_right - $coef_width}]
foreach {first x} [list 0 $core_left 4 $east_x] {
    foreach {upper lower pair} {0 1 1 2 3 0} {
        set y_lower [expr {$stack_bottom + $pair * $pair_step}]
        put_macro $coef([expr {$first + $lower}]) $x $y_lower MX
        put_macro $coef([expr {$first + $upper}]) $x [expr {$y_lower + $coef_height + $COEF_CHANNEL}] R0
    }
}

# Put the history macros on the south edge, pins up, either side of the clock gap
put_macro $hist_even [expr {$core_centre - $HISTORY_GAP / 2 - $two_port_width}] $core_bottom MX
put_macro $hist_odd [expr {$core_centre + $HISTORY_GAP / 2}] $core_bottom MX

# Put the monitor macros side by side on the north edge, pins down
# They sit together in the middle, two halos apart, so that the monitor's
# logic gathers below them and the corners stay free for the tracker.
set monitor_width [expr {2 * $small_width + $two_port_width + 4 * $MACRO_PLACE_HALO}]
set monitor_left [expr {$core_centre - $monitor_width / 2}]
put_macro $mon_capture $monitor_left [expr {$core_top - $small_height}] R0
put_macro $mon_work [expr {$monitor_left + $small_width + 2 * $MACRO_PLACE_HALO}] [expr {$core_top - $two_port_height}] R0
put_macro $mon_power [expr {$monitor_left + $small_width + $two_port_width + 4 * $MACRO_PLACE_HALO}] [expr {$core_top - $small_height}] R0

# Weigh the engine against the column between the stacks
# The column runs between the stacks' halos from the lowest to the highest
# coefficient macro. What the engine needs beyond it at the placement density
# goes into the south band above the history macros.
set column_left [expr {[[$coef(0) getBBox] xMax] / double($dbu) + $MACRO_PLACE_HALO}]
set column_right [expr {[[$coef(4) getBBox] xMin] / double($dbu) - $MACRO_PLACE_HALO}]
set column_bottom [expr {[[$coef(3) getBBox] yMin] / double($dbu)}]
set column_top [expr {[[$coef(0) getBBox] yMax] / double($dbu)}]
set column_area [expr {($column_right - $column_left) * ($column_top - $column_bottom)}]
set engine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match u_engine.* [$inst getName]]} {
        set engine_area [expr {$engine_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts [format "floorplan: engine column %.2f x %.2f um holds %.0f um2 of cells at density %.2f" \
    [expr {$column_right - $column_left}] [expr {$column_top - $column_bottom}] [expr {$column_area * $PLACE_DENSITY}] $PLACE_DENSITY]
puts [format "floorplan: engine cells %.0f um2, %.0f%% of what the column holds" \
    $engine_area [expr {100.0 * $engine_area / ($column_area * $PLACE_DENSITY)}]]

# Keep rows out of the halos
cut_rows -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO
