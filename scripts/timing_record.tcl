# Timing figures of a run record

source flow/config.tcl
source flow/common.tcl

# Load one corner with the sign-off parasitics
# Each corner runs in a session of its own, so that no clock latency mixes
# two corners.
set corner $::env(RECORD_CORNER)
set spef $::env(RECORD_SPEF)
set typ_lib_files [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    {*}[lmap master $MACRO_MASTERS { string cat $KIT_DIR/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]]
set lib_files [dict get [dict create slow $SLOW_LIB_FILES typ $typ_lib_files fast $FAST_LIB_FILES] $corner]
foreach lib $lib_files {
    read_liberty $lib
}
read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1
read_constraints_strict
read_spef $spef
puts "record: $corner corner, parasitics $spef"

# Print start, end and slack of paths
proc print_paths {label paths} {
    foreach path $paths {
        puts [format "record: %s %8.3f  %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $paths]} {
        error "record: no path for $label"
    }
}

# Report the worst setup paths, or the worst hold path
proc worst_paths {delay count} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1]
    set sorted [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths]
    return [lrange $sorted 0 [expr {$count - 1}]]
}
if {$corner eq "slow"} {
    print_paths setup [worst_paths max 5]
} elseif {$corner eq "fast"} {
    print_paths hold [worst_paths min 1]
}

# Report the worst read path from each port of each macro
set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }]] {
    foreach port {A B} {
        set outputs [get_pins -quiet "$inst/${port}_DOUT*"]
        if {![llength $outputs]} continue
        print_paths "read $port" [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1 -sort_by_slack]
    }
}

# Report insertion delay and skew of each clock
foreach clock {clk hclk} {
    report_clock_latency -clock $clock
}
report_clock_skew
