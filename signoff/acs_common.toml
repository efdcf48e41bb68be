# Mondego-ACS: sign-off settings shared by release 1.0, engineering change 1 and the two-MAC derivative

# The kit's views of the 256x64 macro, which the flow uses: the flow platform's
# copy of its Liberty gives the read data pins a load limit of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Test, clock and reset ports in the functional modes, for which the
# specification gives no budget: the tester's share of the period, as in shift
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[mode]]
name = "func"
sdc = ["constraints/acs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acs_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# Host request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_host.req_h"]
reason = "host request into the core, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.ack_c"]
reason = "core acknowledge into the host side, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_host.cross_we", "u_host.cross_addr", "u_host.cross_wdata"]
reason = "held while req_h is high; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_host.read_data_c"]
reason = "held while ack_c is high; the host side takes them when the synchronized acknowledge rises"

# Reset flags passed to the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage2_q"]
to = ["u_host.u_core_ready_sync.stage1_q"]
reason = "core reset state into the host side, so that the host holds a request while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_host.stage2_q"]
to = ["u_host.u_host_ready_sync.stage1_q"]
reason = "host reset state into the core side, so that the core cancels an access it has not performed"

# BIST request from the tester
[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "asynchronous input, synchronized into clk inside acs_mbist"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every flop's reset"

# Full-load power at the slow corner, where the specification sets its targets
# Each level gives its own window of the full-load run.
[power]
workload = "test=full_load"
corner = "slow_1p08V_125C"
