# Flow settings

set DESIGN_NAME [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "acs"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set SYNTH_NETLIST [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/acs.v"}]
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/acs_func.sdc"}]
set NUM_CORES 4

# Kit views
# The cells and the technology come from the flow platform, as sign-off reads
# them. The SRAM views come from the kit, whose Liberty gives the 256x64 macro's
# outputs their true load limit.
set KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set MACRO_MASTERS {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set ADDITIONAL_LEFS [lmap master $MACRO_MASTERS { string cat $KIT_DIR/sg13g2_sram/lef/$master.lef }]
set SLOW_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap master $MACRO_MASTERS { string cat $KIT_DIR/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set FAST_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap master $MACRO_MASTERS { string cat $KIT_DIR/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# Macro instances by role, as regular expressions on the instance name
# The banks' generate loops may name a macro by its index (g_macro[N]).
set MACRO_INSTANCES {
    coef0       {u_coef_bank\.(u_coef0|g_macro\[0\])\.}
    coef1       {u_coef_bank\.(u_coef1|g_macro\[1\])\.}
    coef2       {u_coef_bank\.(u_coef2|g_macro\[2\])\.}
    coef3       {u_coef_bank\.(u_coef3|g_macro\[3\])\.}
    coef4       {u_coef_bank\.(u_coef4|g_macro\[4\])\.}
    coef5       {u_coef_bank\.(u_coef5|g_macro\[5\])\.}
    coef6       {u_coef_bank\.(u_coef6|g_macro\[6\])\.}
    coef7       {u_coef_bank\.(u_coef7|g_macro\[7\])\.}
    hist_even   {u_hist_bank\.(u_hist_even|g_macro\[0\])\.}
    hist_odd    {u_hist_bank\.(u_hist_odd|g_macro\[1\])\.}
    mon_capture {u_mon\.u_mon_capture\.}
    mon_work    {u_mon\.u_mon_work\.}
    mon_power   {u_mon\.u_mon_power\.}
}
set CORE_UTILIZATION 56
set CORE_ASPECT_RATIO [expr {2.0 / 3.0}]
set CORE_MARGIN 4.8
set MACRO_PLACEMENT flow/macros.tcl
set MACRO_PLACE_HALO 20.0
set COEF_CHANNEL 100.0
set HISTORY_GAP 80.0
set SOUTH_BAND_SHARE 0.60
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2

# Released outline and pins
# A level that keeps a released outline gives the die and core as x1 y1 x2 y2
# in um, the core as its rows lie, and a file of place_pin commands for every
# signal pin. Left empty, the core is sized from the netlist at
# CORE_UTILIZATION and the pins are placed by interface and side.
set DIE_AREA {}
set CORE_AREA {}
set IO_CONSTRAINTS {}

# Power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 10.0
set PDN_TOP_STRAPS_PER_QUARTER 5
set PDN_RAIL_VIA_COLUMNS 4
set PDN_MACRO_WIDTH 4.0
set PDN_MACRO_PITCH 30.0

# Scan
set SCAN_CHAINS_CORE 7
set SCAN_CHAINS_HOST 1
set SCAN_BAND_HEIGHT 60.0
set SCAN_HOP_LENGTH 100.0
set SCAN_HOP_BUFFER sg13g2_buf_1

# Placement
set READ_REGISTER_BAND 20.0
set CHANNEL_FEED_BUFFER sg13g2_buf_4
set CHANNEL_FEED_REACH 100.0
set PLACE_DENSITY 0.62
set PLACE_SEED 1
set UNIT_REGIONS {}

# Global routing
# Detailed routing on this kit needs these cuts in global capacity, so the
# placer's view of congestion and the judgement of a placement both use them.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# Spare cells, which only the compact outline carries
set SPARE_CLUSTERS 0

# Settings of a level laid out on an outline of its own
if {[info exists ::env(FLOW_LEVEL_CONFIG)]} {
    source $::env(FLOW_LEVEL_CONFIG)
}
