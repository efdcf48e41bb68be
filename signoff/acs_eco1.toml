include = ["signoff/acs_eco1.limits.toml", "signoff/acs_common.toml", "signoff/acs_feed_points.toml"]
design = "eco/acs_eco1.json"

[files]
synth = "build/eco1/synth/acs.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# Review findings with their fixes taken out; each must fail the bench
# The copy is made again from the patched RTL, so that the fault is in it.
[[fault]]
patch = "tests/faults/dr1_no_bank_lock.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_pair_read_register.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_no_changed_flag.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_bist_enable_next_to_access.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr5_cancelled_access_answered.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_valid_not_masked.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_crossing_reset.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/dr18_ack_dropped_in_core_reset.patch"
build = "make eco1-sources"
fails = "bench"

# Findings of the change's review with their fixes taken out of the patched copy
# DR-E2 changes only the monitor clock, which the bench check does not watch, so
# the clock request bench's standby run on the RTL is the test that fails
[[fault]]
patch = "tests/faults/dre2_capture_not_cleared.patch"
command = "scripts/clock_bench --rtl --design eco/acs_eco1.json --runs standby --work build/fault_dre2"
says = "FAIL standby does not pass"

[[fault]]
patch = "tests/faults/dre3_disable_cycle_sample_taken.patch"
fails = "bench"

# Faults that the repair of every product mends, with their fixes taken out of
# rtl/, from which the copy is made again
[[fault]]
patch = "tests/faults/drr1_macro_clock_closed_in_reset.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr2_controller_clock_stops.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr3_no_first_output_state.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/drr4_macro_inputs_cleared_at_once.patch"
build = "make eco1-sources"
fails = "bench"

# Clock requests of every gate against the run-on of the specification, on the
# power workloads, the memory BIST and the path disables
[[extra_bench]]
top = "acs_clock_tb"
files = ["build/eco1/tb/acs_tb.sv", "build/eco1/tb/acs_clock_tb.sv"]
plusargs = ["+test=idle", "+test=partial_load", "+test=mbist", "+test=standby", "+test=standby_cases"]

# Full-load window of the release, from the first output to the last
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
