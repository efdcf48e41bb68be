# Placement

source flow/config.tcl
source flow/common.tcl
source flow/scan.tcl
set_thread_count $NUM_CORES
load_stage 2_pdn
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Hold each macro's read registers in a band beside its pins
# Read data arrive late in the cycle, so the register that captures them goes
# next to the pins. In a coefficient channel each macro gets the half on its
# own side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set band [expr {round($READ_REGISTER_BAND * $dbu)}]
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

# Spread the cells for wire length alone
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Legalize and fix the read registers, then keep other logic out of the channels
# The soft blockages leave the channels to the read registers, their compare
# logic and the buffers that repair places. They come after the first placement,
# because the placer treats a soft blockage as closed to its own cells.
detailed_placement
foreach region [$block getRegions] {
    foreach register [$region getRegionInsts] {
        $register setPlacementStatus FIRM
    }
    odb::dbRegion_destroy $region
}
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
            set blockage [odb::dbBlockage_create $block [$bottom xMin] [$bottom yMax] [$bottom xMax] [$top yMin]]
            $blockage setSoft
            puts "place: channel between [$upper getName] and [$lower getName] kept for its own cells"
        }
    }
}
save_stage 3_1_global

# Stitch the scan chains by location and buffer the ports
scan_stitch
buffer_ports
repair_design -case_ports
global_connect
save_stage 3_2_scan

# Place again, weighted by timing
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY -random_seed $PLACE_SEED
estimate_parasitics -placement
repair_design -case_ports
global_connect
save_stage 3_3_timing

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage 3_place
write_verilog $RESULTS_DIR/3_place.v

check_placed_design
report_placed_design $RESULTS_DIR/3_place
