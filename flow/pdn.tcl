# Power grid

source flow/config.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
load_stage 1_2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails join TopMetal1 where its straps cross them. The grid has no Metal5
# straps over the rows: a Metal5 strap runs the same way as the rails, so its
# vias would lay a wall across Metal2 to Metal4 and cut the vertical routes.
# The TopMetal1 pitch divides the core width into quarters, so that a VDD
# strap runs through each of the chip's tap columns at a quarter, a half and
# three quarters of the width. Its VSS strap runs close beside it, so that both
# nets cross the narrow gap between the history macros.
set top_pitch [expr {0.02 * round($core_width / (4 * $PDN_TOP_STRAPS_PER_QUARTER) / 0.02)}]
set top_offset $top_pitch
set top_spacing [expr {$PDN_TOP_WIDTH / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP_WIDTH -pitch $top_pitch \
    -offset $top_offset -spacing $top_spacing -number_of_straps [expr {4 * $PDN_TOP_STRAPS_PER_QUARTER - 1}]

# Keep each rail's via stack narrow under the wide straps
# A stack as wide as the strap closes Metal2 and Metal4 under it to vertical
# routes, and a few cuts already carry far more than a rail does.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $PDN_RAIL_VIA_COLUMNS

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# These straps also carry current east and west between the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_MACRO_WIDTH -pitch $PDN_MACRO_PITCH \
    -offset [expr {$PDN_MACRO_PITCH / 4}] -spacing [expr {$PDN_MACRO_PITCH / 2 - $PDN_MACRO_WIDTH}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply shape is joined
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Write the feed points for the sign-off configuration
set file [open $RESULTS_DIR/power_sources.toml w]
puts $file "# Feed points of the grid in $RESULTS_DIR/2_pdn.odb, for \[power\] in signoff/$DESIGN_NAME.toml"
dict for {name points} [feed_points] {
    puts $file "sources.$name = \["
    foreach point $points {
        puts $file "    \[\"TopMetal1\", [join $point {, }]\],"
    }
    puts $file "\]"
}
close $file
puts "grid: wrote $RESULTS_DIR/power_sources.toml"

save_stage 2_pdn
