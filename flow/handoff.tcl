# Views for chip integration

source flow/config.tcl
source flow/common.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$RESULTS_DIR/handoff"}]
file mkdir $handoff_dir
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

# Pick the libraries and parasitics of one corner
# Each timing model is written in a session of its own, because with
# several corners loaded a model takes the slow clock-to-output.
set corner_views [list \
    slow [list stdcell_slow_1p08V_125C slow_1p08V_125C max ${DESIGN_NAME}_max.spef] \
    typ [list stdcell_typ_1p20V_25C typ_1p20V_25C nominal $DESIGN_NAME.spef] \
    fast [list stdcell_fast_1p32V_m40C fast_1p32V_m55C min ${DESIGN_NAME}_min.spef]]
lassign [dict get $corner_views [expr {$corner eq "" ? "slow" : $corner}]] cell_suffix macro_suffix rc spef
read_liberty $PLATFORM_DIR/lib/sg13g2_$cell_suffix.lib
foreach master $MACRO_MASTERS {
    read_liberty $KIT_DIR/sg13g2_sram/lib/${master}_$macro_suffix.lib
}
read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1

# Refuse a database of another top
# The file names and the Liberty cell come from DESIGN_NAME, but the netlist,
# the abstract and the extracted parasitics take the name of the database's top.
set block_name [[ord::get_db_block] getName]
if {$block_name ne $DESIGN_NAME} {
    error "handoff: $RESULTS_DIR/6_final.odb holds $block_name, but DESIGN_NAME is $DESIGN_NAME"
}

set signoff_parasitics [expr {[info exists ::env(HANDOFF_SPEF_DIR)] ? $::env(HANDOFF_SPEF_DIR) : ""}]

if {$mode eq "" && $corner eq ""} {
    if {$signoff_parasitics ne ""} {
        # Hand over the parasitics that sign-off extracted from this layout
        set spef_sources [list ${DESIGN_NAME}_max.spef slow_1p08V_125C.spef $DESIGN_NAME.spef typ_1p20V_25C.spef \
            ${DESIGN_NAME}_min.spef fast_1p32V_m40C.spef]
        foreach {name source} $spef_sources {
            if {![file exists $signoff_parasitics/$source]} {
                error "handoff: sign-off wrote no $signoff_parasitics/$source"
            }
            file copy -force $signoff_parasitics/$source $handoff_dir/$name
            file mtime $handoff_dir/$name [clock seconds]
            puts "handoff: copied $signoff_parasitics/$source to $handoff_dir/$name"
        }
    } else {
        # Give the vias the resistance of the technology LEF's cut layers
        # The platform's RC settings, saved with the database, give each cut a
        # tenth of the kit's resistance. Sign-off extracts with the kit's.
        set tech [ord::get_db_tech]
        set lef_file [open $TECH_LEF]
        set layer ""
        foreach line [split [read $lef_file] \n] {
            if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
                set layer $name
            } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
                set layer ""
            } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
                      && [[$tech findLayer $layer] getType] eq "CUT"} {
                puts "handoff: $layer [[$tech findLayer $layer] getResistance] ohm a cut, $ohms in the LEF"
                [$tech findLayer $layer] setResistance $ohms
            }
        }
        close $lef_file

        # Extract the routed wires at nominal RC
        extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
        write_spef $handoff_dir/$DESIGN_NAME.spef

        # Scale the capacitance for the max and min RC corners
        # The kit's extraction rules are nominal only. Sign-off takes max and min
        # RC as the nominal capacitance times 1.12 and 0.88, so the unit of every
        # capacitance in the file is scaled by the same factors.
        set spef_file [open $handoff_dir/$DESIGN_NAME.spef]
        set nominal [read $spef_file]
        close $spef_file
        foreach {rc factor} {max 1.12 min 0.88} {
            set scaled $nominal
            if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF" scaled]} {
                error "handoff: $DESIGN_NAME.spef has no line *C_UNIT 1 PF to scale"
            }
            set spef_file [open $handoff_dir/${DESIGN_NAME}_$rc.spef w]
            puts -nonewline $spef_file $scaled
            close $spef_file
            puts "handoff: wrote $handoff_dir/${DESIGN_NAME}_$rc.spef, capacitance times $factor"
        }
        unset nominal scaled
    }

    # Write the abstract and the netlist
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff_dir/$DESIGN_NAME.v
    puts "handoff: wrote the parasitics, abstract and netlist in $handoff_dir"
} elseif {$mode ne ""} {
    # Read one mode's constraints on the slow extracted wires, without the port drivers
    # The chip's own cells drive the ports, so the driving cells of the
    # constraints stay out of the written file and of the timing models.
    read_spef $handoff_dir/$spef
    set SDC_FILE constraints/acs_$mode.sdc
    rename set_driving_cell ::constraints_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints_strict
    rename set_driving_cell {}
    rename ::constraints_set_driving_cell set_driving_cell

    # Write the constraints with every budget resolved against the routed tree
    set sdc_path $handoff_dir/${DESIGN_NAME}_$mode.sdc
    write_sdc -digits 4 $sdc_path
    set sdc_file [open $sdc_path]
    set written [read $sdc_file]
    close $sdc_file
    if {[regexp -line {^\s*source\M|\m(set_driving_cell|at_mean_arrival|mean_clock_arrival)\M} $written found]} {
        error "handoff: $sdc_path still holds $found"
    }
    puts "handoff: wrote $sdc_path"
} else {
    # Write the timing model of this corner from the functional constraints
    read_spef $handoff_dir/$spef
    set SDC_FILE $handoff_dir/${DESIGN_NAME}_func.sdc
    read_constraints_strict
    write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $handoff_dir/${DESIGN_NAME}_$corner.lib
    puts "handoff: wrote $handoff_dir/${DESIGN_NAME}_$corner.lib with $rc RC"
}
