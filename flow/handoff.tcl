# Views for chip integration

source flow/config.tcl
source flow/common.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$RESULTS_DIR/handoff"}]
file mkdir $handoff_dir

# Pick the libraries of one corner
# Each timing model is written in a session of its own, because with
# several corners loaded a model takes the slow clock-to-output.
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set corner_libs {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs [expr {$corner eq "" ? "slow" : $corner}]] cell_suffix macro_suffix
read_liberty $PLATFORM_DIR/lib/sg13g2_$cell_suffix.lib
foreach master $MACRO_MASTERS {
    read_liberty $KIT_DIR/sg13g2_sram/lib/${master}_$macro_suffix.lib
}
read_db $RESULTS_DIR/6_final.odb

# Read the constraints without the port drivers
# The chip's own cells drive the ports, so a model that counted the
# constraints' drivers too would be slow by one buffer on every input arc.
set ::clock_tree_built 1
rename set_driving_cell ::constraints_set_driving_cell
proc set_driving_cell {args} {}
read_constraints_strict
rename set_driving_cell {}
rename ::constraints_set_driving_cell set_driving_cell

if {$corner eq ""} {
    # Write the parasitics, the abstract, the netlist and the constraints
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $handoff_dir/acs.spef
    write_abstract_lef -bloat_occupied_layers $handoff_dir/acs.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff_dir/acs.v
    write_sdc $handoff_dir/acs.sdc
    puts "handoff: wrote the parasitics, abstract, netlist and constraints in $handoff_dir"
} else {
    # Write the timing model of this corner on the extracted wires
    read_spef $handoff_dir/acs.spef
    write_timing_model -library_name acs_$corner -cell_name acs $handoff_dir/acs_$corner.lib
    puts "handoff: wrote $handoff_dir/acs_$corner.lib"
}
