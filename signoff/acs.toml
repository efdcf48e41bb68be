include = ["signoff/acs.limits.toml", "signoff/acs_common.toml", "signoff/acs_feed_points.toml"]
design = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/synth/acs.v"
def = "build/flow/$stage.def"
gds = "build/flow/$stage.gds"

# Review findings with their fixes taken out; each must fail the bench
[[fault]]
patch = "tests/faults/dr1_no_bank_lock.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_pair_read_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_no_changed_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_bist_enable_next_to_access.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr5_cancelled_access_answered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_valid_not_masked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_crossing_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr18_ack_dropped_in_core_reset.patch"
fails = "bench"

# Clock requests of every gate against the run-on of the specification, on the runs
# whose activity gives the power figures and on the memory BIST
[[extra_bench]]
top = "acs_clock_tb"
files = ["tb/acs_tb.sv", "tb/acs_clock_tb.sv"]
plusargs = ["+test=idle", "+test=partial_load", "+test=mbist"]

# Full-load window of the release, from the first output to the last
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
