include = ["signoff/acs_two_macs.limits.toml", "signoff/acs_common.toml"]
design = "designs/acs_two_macs.json"

[files]
synth = "build/two_macs/synth/acs_two_macs.v"
def = "build/two_macs/flow/6_final.def"
gds = "build/two_macs/flow/6_final.gds"

# Review findings with their fixes taken out; each must fail the bench
# The derivative's copy is made again from the patched sources, so that the fault is in it.
[[fault]]
patch = "tests/faults/dr1_no_bank_lock.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_pair_read_register.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_no_changed_flag.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_bist_enable_next_to_access.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr5_cancelled_access_answered.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_valid_not_masked.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_crossing_reset.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr18_ack_dropped_in_core_reset.patch"
build = "make two-macs-sources"
fails = "bench"

# Findings of the derivative's review with their fixes taken out
# DR-D1 takes the product out of the identification value in rtl/, from which the
# derivative's copy is made again.
[[fault]]
patch = "tests/faults/drd1_one_mac_identification.patch"
build = "make two-macs-sources"
fails = "bench"

# DR-D3 takes engineering change 1's drop level out of the derivative's copy itself,
# so no build follows it.
[[fault]]
patch = "tests/faults/drd3_no_change1_drop.patch"
fails = "bench"

# Faults that the repair of every product mends, with their fixes taken out of
# rtl/, from which the copy is made again
[[fault]]
patch = "tests/faults/drr1_macro_clock_closed_in_reset.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr2_controller_clock_stops.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr3_no_first_output_state.patch"
build = "make two-macs-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr4_macro_inputs_cleared_at_once.patch"
build = "make two-macs-sources"
fails = "bench"

# Clock requests of every gate against the run-on of the specification, on the
# power workloads, the memory BIST and the path disables
[[extra_bench]]
top = "acs_clock_tb"
files = ["build/two_macs/tb/acs_tb.sv", "build/two_macs/tb/acs_clock_tb.sv"]
defines = { ACS_TB_TWO_MACS = "1" }
plusargs = ["+test=idle", "+test=partial_load", "+test=mbist", "+test=standby", "+test=standby_cases"]

# Feed points of the chip grid, as for release 1.0: five TopMetal1 taps per
# rail, at the core centre and a quarter of the core width and height in from
# each corner. The grid stage writes them to build/two_macs/flow/power_sources.toml,
# and the floorplan check fails when they differ from these.
[power]
sources.VDD = [
    ["TopMetal1", 532.70, 358.15],
    ["TopMetal1", 1588.50, 358.15],
    ["TopMetal1", 1060.60, 708.75],
    ["TopMetal1", 532.70, 1059.35],
    ["TopMetal1", 1588.50, 1059.35],
]
sources.VSS = [
    ["TopMetal1", 547.70, 358.15],
    ["TopMetal1", 1603.50, 358.15],
    ["TopMetal1", 1075.60, 708.75],
    ["TopMetal1", 547.70, 1059.35],
    ["TopMetal1", 1603.50, 1059.35],
]

# Sustained full load only. With 128 taps the filters fill for two thirds of the
# run after its first output, so the window starts once every path has filled
# and has had its first monitored frame published.
from_ns = "sustained_start_ns"
to_ns = "load_end_ns"
