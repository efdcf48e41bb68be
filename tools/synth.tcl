# Synthesis of the acs block

lassign $argv top sdc_file out_dir
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
file mkdir $out_dir

set_thread_count 4

# Read the slow corner, macros last
# The cells and layers are the flow platform's, as in the layout and sign-off.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers for the wire model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep scan flops and the spare gate cells out of the mapping
# Scan replaces the plain flops after the floorplan. The set-and-reset scan flop
# stays usable, because it is the only flop with an asynchronous set.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_keep_hierarchy -all -across
read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_check_types > $out_dir/check_types.txt
write_netlist -flat -paths $out_dir/$top.v
report_results
