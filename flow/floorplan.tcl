# Floorplan

source flow/config.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
file mkdir $RESULTS_DIR

read_design_views
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_constraints_strict

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Count the cells of each unit
set units {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    dict incr units [expr {[string match u_* $unit] ? $unit : "(top)"}]
}
foreach unit [lsort -dictionary [dict keys $units]] {
    puts [format "floorplan: %-12s %6d cells" $unit [dict get $units $unit]]
}

# Size the core at the target utilization, snapped to sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {$site_width * round(sqrt($core_area / $CORE_ASPECT_RATIO) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: %d%% utilization gives a core of %.2f x %.2f um" $CORE_UTILIZATION $core_width $core_height]
set die_box [list 0 0 [expr {$core_width + 2 * $CORE_MARGIN}] [expr {$core_height + 2 * $CORE_MARGIN}]]
set core_box [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]

# Keep the released outline where the level gives one
if {[llength $DIE_AREA]} {
    if {[llength $DIE_AREA] != 4 || [llength $CORE_AREA] != 4} {
        error "floorplan: DIE_AREA and CORE_AREA need four coordinates each"
    }
    set die_box $DIE_AREA
    set core_box $CORE_AREA
    lassign $core_box x1 y1 x2 y2
    puts [format "floorplan: released outline, utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / (($x2 - $x1) * ($y2 - $y1))}]]
}
puts [format "floorplan: die %s um, core %s um" $die_box $core_box]

initialize_floorplan -site $PLACE_SITE -die_area $die_box -core_area $core_box

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Find each macro by its master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Put a macro with its lower-left corner on the site grid, fixed, with its halo
proc put_macro {inst x y orient} {
    global MACRO_PLACE_HALO site_width row_height dbu core_left core_bottom
    set x [expr {$core_left + $site_width * floor(($x - $core_left) / $site_width + 1e-6)}]
    set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Take the core as the rows snapped it
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_centre [expr {($core_left + $core_right) / 2}]

set coef_master RM_IHPSG13_1P_256x64_c2_bm_bist
set small_master RM_IHPSG13_1P_256x32_c2_bm_bist
set two_port_master RM_IHPSG13_2P_256x32_c2_bm_bist
for {set bank 0} {$bank < 8} {incr bank} {
    set coef($bank) [find_macro $coef_master [dict get $MACRO_INSTANCES coef$bank]]
}
set hist_even [find_macro $two_port_master [dict get $MACRO_INSTANCES hist_even]]
set hist_odd [find_macro $two_port_master [dict get $MACRO_INSTANCES hist_odd]]
set mon_capture [find_macro $small_master [dict get $MACRO_INSTANCES mon_capture]]
set mon_work [find_macro $two_port_master [dict get $MACRO_INSTANCES mon_work]]
set mon_power [find_macro $small_master [dict get $MACRO_INSTANCES mon_power]]

lassign [size_of $coef(0)] coef_width coef_height
lassign [size_of $hist_even] two_port_width two_port_height
lassign [size_of $mon_capture] small_width small_height

# Place the macros and cut the rows around them
source $MACRO_PLACEMENT

# Place the pins by interface and side
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set west_top [expr {[[$coef(3) getBBox] yMin] / double($dbu) - $MACRO_PLACE_HALO}]
set east_top [expr {[[$coef(7) getBBox] yMin] / double($dbu) - $MACRO_PLACE_HALO}]
set even_left [expr {[[$hist_even getBBox] xMin] / double($dbu)}]
set odd_right [expr {[[$hist_odd getBBox] xMax] / double($dbu)}]
set gap_left [expr {[[$hist_even getBBox] xMax] / double($dbu)}]
set gap_right [expr {[[$hist_odd getBBox] xMin] / double($dbu)}]

# Keep the clock and reset pins to the middle half of the gap
# The pin placer otherwise packs them against a macro corner.
set gap_quarter [expr {($gap_right - $gap_left) / 4}]
set clock_left [expr {$gap_left + $gap_quarter}]
set clock_right [expr {$gap_right - $gap_quarter}]

if {$IO_CONSTRAINTS eq ""} {
    set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$core_bottom-$west_top
    set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$core_bottom-$east_top
    set_io_pin_constraint -pin_names [port_names {host_*}] -region bottom:$core_left-$even_left
    set_io_pin_constraint -pin_names [port_names {test_mode scan_* mbist_*}] -region bottom:$odd_right-$core_right
    set_io_pin_constraint -pin_names [port_names {clk rst_n hclk hrst_n}] -region bottom:$clock_left-$clock_right
    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $CORE_MARGIN
} else {
    # Put every pin where the released layout has it
    # The pin placer would place them again from the new netlist's loads, so
    # the level's file must name every signal pin.
    source $IO_CONSTRAINTS
    set unplaced {}
    foreach bterm [$block getBTerms] {
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        error "floorplan: $IO_CONSTRAINTS leaves [llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
    }
    puts "floorplan: [llength [$block getBTerms]] pins from $IO_CONSTRAINTS"
}

save_stage 1_1_floorplan

# Swap every flop for its scan twin before the grid is built
source flow/scan.tcl
scan_swap
save_stage 1_2_scan
