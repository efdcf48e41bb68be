# Congestion and timing over global routes

source flow/config.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
load_stage 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route on the layer adjustments that detailed routing needs on this kit
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $RESULTS_DIR/3_place.congestion.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -path_group clk -group_path_count 20 -format end > $RESULTS_DIR/3_place.routed_endpoints.txt
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} > $RESULTS_DIR/3_place.routed_paths.txt
report_sram_reads $RESULTS_DIR/3_place.routed_sram_read.txt

# Report the coefficient reads from the channel registers to each MAC's operand registers
set channel_registers [get_cells -quiet {u_engine.u_coef_bank.g_macro*.data_q*}]
set file [open $RESULTS_DIR/3_place.coef_paths.txt w]
foreach mac {u_mac0 u_mac1} {
    set operand_registers [get_cells -quiet "u_engine.$mac.coef_*_q*"]
    if {![llength $channel_registers] || ![llength $operand_registers]} {
        puts $file "$mac: no coefficient operand registers"
        continue
    }
    puts $file "$mac: [llength $channel_registers] channel registers to [llength $operand_registers] operand registers"
    foreach path [find_timing_paths -from $channel_registers -to $operand_registers -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        puts $file [format "  %6.3f ns  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $file
puts "report: wrote $RESULTS_DIR/3_place.coef_paths.txt"

# Report the enables of the root clock gates, which the path schedule drives
set block [ord::get_db_block]
set file [open $RESULTS_DIR/3_place.root_enables.txt w]
foreach port {clk hclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$gate findITerm GCLK] eq "NULL"} {
            continue
        }
        set enable [get_pins -quiet "[get_full_name [sta::db_to_sta_inst $gate]]/GATE"]
        foreach path [find_timing_paths -to $enable -path_delay max -group_path_count 1] {
            puts $file [format "%-16s %6.3f ns  from %s" [$gate getName] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
}
close $file
puts "report: wrote $RESULTS_DIR/3_place.root_enables.txt"

# Report the cell density of the bands, the column and the channels
# The stacks of coefficient macros bound them: the column lies between the
# stacks, the bands above and below them, and each channel between a facing pair.
# A row that runs through a channel's mouth counts in the column for the part
# between the stacks.
set dbu [$block getDbUnitsPerMicron]
set coef_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend coef_boxes [$inst getBBox]
    }
}
set stack_low [tcl::mathfunc::min {*}[lmap box $coef_boxes { $box yMin }]]
set stack_high [tcl::mathfunc::max {*}[lmap box $coef_boxes { $box yMax }]]
set column_left [tcl::mathfunc::max {*}[lmap box $coef_boxes { expr {[$box xMin] == [[$block getCoreArea] xMin] ? [$box xMax] : 0} }]]
set column_right [tcl::mathfunc::min {*}[lmap box $coef_boxes { expr {[$box xMin] == [[$block getCoreArea] xMin] ? 1e12 : [$box xMin]} }]]
proc band_of {x y} {
    upvar stack_low low stack_high high column_left left column_right right
    if {$y >= $high} {
        return north
    } elseif {$y < $low} {
        return south
    } elseif {$x >= $left && $x < $right} {
        return column
    }
    return channels
}
set row_area {}
set cell_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside [expr {max(0, min([$box xMax], $column_right) - max([$box xMin], $column_left))}]
    dict incr row_area [band_of $column_left [$box yMin]] [expr {$inside * [$box dy]}]
    dict incr row_area [band_of [$box xMin] [$box yMin]] [expr {([$box dx] - $inside) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr cell_area [band_of $x $y] [expr {[$master getWidth] * [$master getHeight]}]
}
foreach band {north column south channels} {
    set rows [expr {[dict get $row_area $band] / double($dbu * $dbu)}]
    set cells [expr {([dict exists $cell_area $band] ? [dict get $cell_area $band] : 0) / double($dbu * $dbu)}]
    puts [format "density: %-8s cells %7.0f um2 on rows of %7.0f um2, %5.1f%%" $band $cells $rows [expr {100.0 * $cells / $rows}]]
}

# Report the hold need in the channels
# Endpoints on channel cells and on the coefficient macros' pins, at the loaded
# corner with ideal clocks and before any hold repair: how many miss hold and
# by how much at worst. Run 20's layouts showed the data inputs of the macros
# as the first hold misses, and the channels hold the buffers that mend them.
set channel_endpoints 0
set channel_misses 0
set channel_worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
            continue
        }
    } else {
        lassign [$inst getLocation] x y
        if {[band_of $x $y] ne "channels"} {
            continue
        }
    }
    set slack [get_property $path slack]
    incr channel_endpoints
    if {$slack < 0} {
        incr channel_misses
    }
    if {$channel_worst eq "" || $slack < $channel_worst} {
        set channel_worst $slack
    }
}
if {$channel_worst eq ""} {
    puts "hold: channels no endpoint within 0.1 ns of a hold miss"
} else {
    puts [format "hold: channels %d endpoints within 0.1 ns, %d missing, worst %.3f ns (slow corner, ideal clocks)" \
        $channel_endpoints $channel_misses $channel_worst]
}
