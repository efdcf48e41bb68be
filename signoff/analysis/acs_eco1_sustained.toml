# Mondego-ACS: release 1.1 over the sustained full-load window

# Release 1.1 is signed off over the whole full-load run. This analysis takes
# its power and IR drop over its own sustained window, defined as the
# derivative's is, and is run with --only power,ir on the product's layout.
include = ["signoff/acs_eco1.limits.toml", "signoff/acs_common.toml", "signoff/acs_feed_points.toml"]
design = "signoff/analysis/acs_eco1_sustained.json"

[files]
synth = "build/eco1/synth/acs.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# From the cycle by which every path has filled its 64 taps and has had its
# first monitored frame published
[power]
from_ns = "sustained_start_ns"
to_ns = "load_end_ns"
