# Mondego-ACS adjacent-channel suppressor, power recovery of release 3.1 on the compact footprint: the specification's limits, with the full-load power goal
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the estimate of about 31,000 placed cells, which was made for two MACs
cells = 62000

# 2% static drop at 1.25 times full-load power is 1.6% at full-load power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# scan shift: every clock at 25 MHz, the host clock with its own uncertainty
[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 15

# IF samples from the tuner paths
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

# filtered samples toward the demodulator
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 15

# host register port
[[timing.port]]
name = "host_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# throughput at full load: one filtered sample every 64 cycles over the four paths
[[goal]]
figure = "bench_cycles_per_output"
max = 64

# sample-to-output latency in every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 74

# compact outline: 65% starting utilization on the two-MAC synthesized netlist,
# (0.5316 + 1.1332) / 0.65 = 2.561 mm2 of core, near 3:2, with the 4.8 um margin:
# 2,595,330 um2 snapped, and about 1% for the floorplan
[[goal]]
figure = "die_area_um2"
max = 2620000

# power recovery: about 10% below release 3.1's full load over one whole
# monitor round, estimated at 37.2 mW from its 37.71 mW over the sustained
# window and release 2.0's 36.60 against 37.10 mW over the two windows
[[goal]]
figure = "power_mw"
max = 33.5

# full load at the slow corner in the functional mode, over the last 16,384
# cycles of the run (one monitor frame of every path, so that moving the
# monitor's passes within a round cannot move the figure): 16,384 x 7.512 ns
# before the last output, at about 1,369,130 ns
[power]
workload = "test=full_load"
mode = "func"
corner = "slow_1p08V_125C"
from_ns = 1246053
to_ns = "load_end_ns"
