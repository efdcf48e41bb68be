include = ["signoff/acs_compact_eco2.limits.toml", "signoff/acs_common.toml"]
design = "eco/acs_compact_eco2.json"

[files]
synth = "build/compact_eco2/synth/acs_compact.v"
def = "build/compact_eco2/flow/6_final.def"
gds = "build/compact_eco2/flow/6_final.gds"

# Review findings with their fixes taken out; each must fail the bench
# The change's copy is made again from the patched sources, so that the fault is in it.
[[fault]]
patch = "tests/faults/dr1_no_bank_lock.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_pair_read_register.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_no_changed_flag.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_bist_enable_next_to_access.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr5_cancelled_access_answered.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_valid_not_masked.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_crossing_reset.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr18_ack_dropped_in_core_reset.patch"
build = "make eco2-sources"
fails = "bench"

# Findings of the derivative's review with their fixes taken out
# DR-D1 takes the product out of the identification value in rtl/, from which the
# compact's copy is made again.
[[fault]]
patch = "tests/faults/drd1_one_mac_identification.patch"
build = "make eco2-sources"
fails = "bench"

# DR-D3 takes engineering change 1's drop level out of the change's copy itself,
# so no build follows it.
[[fault]]
patch = "tests/faults/drd3_eco2_no_change1_drop.patch"
fails = "bench"

# Findings of the change's review with their fixes taken out of its copy
# DR-M2 opens the stall window one slot early, and DR-M5 loses the frame that
# starts at the resuming sample.
[[fault]]
patch = "tests/faults/drm2_window_one_slot_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drm5_resume_frame_lost.patch"
fails = "bench"

# Faults that the repair of every product mends, with their fixes taken out of
# rtl/, from which the copy is made again
[[fault]]
patch = "tests/faults/drr1_macro_clock_closed_in_reset.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr2_controller_clock_stops.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr3_no_first_output_state.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr4_macro_inputs_cleared_at_once.patch"
build = "make eco2-sources"
fails = "bench"

# Clock requests of every gate against the run-on of the specification, on the
# power workloads, the memory BIST, the path disables and the stalls
[[extra_bench]]
top = "acs_clock_tb"
files = ["build/compact_eco2/tb/acs_tb.sv", "build/compact_eco2/tb/acs_clock_tb.sv"]
defines = { ACS_TB_TWO_MACS = "1" }
plusargs = ["+test=idle", "+test=partial_load", "+test=mbist", "+test=standby", "+test=standby_cases",
            "+test=stall_states", "+test=stall_full_load"]

# Feed points of the chip grid on the compact outline: five TopMetal1 taps per
# rail, at the core centre and a quarter of the core width and height in from
# each corner. The grid stage writes them to build/compact_eco2/flow/power_sources.toml,
# and the floorplan check fails when they differ from these.
[power]
sources.VDD = [
    ["TopMetal1", 494.90, 333.58],
    ["TopMetal1", 1475.10, 333.58],
    ["TopMetal1", 985.00, 659.61],
    ["TopMetal1", 494.90, 985.63],
    ["TopMetal1", 1475.10, 985.63],
]
sources.VSS = [
    ["TopMetal1", 509.90, 333.58],
    ["TopMetal1", 1490.10, 333.58],
    ["TopMetal1", 1000.00, 659.61],
    ["TopMetal1", 509.90, 985.63],
    ["TopMetal1", 1490.10, 985.63],
]

# Sustained full load only, as for release 2.0
from_ns = "sustained_start_ns"
to_ns = "load_end_ns"
