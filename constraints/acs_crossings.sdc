# Asynchronous inputs and clock crossings

# Start the paths of the resets and the BIST request, which have no phase to
# any clock; the bounds below replace these delays
set_input_delay 0.0 -clock clk [get_ports {rst_n mbist_en}]
set_input_delay 0.0 -clock hclk [get_ports hrst_n]

# Bound the resets and the BIST request to one core period without latency,
# because each enters through a two-stage synchronizer in its own domain
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n hrst_n mbist_en}]

# Leave hold of the resets and the BIST request unchecked, because the
# synchronizer settles an edge that comes early or late
set_false_path -hold -from [get_ports {rst_n hrst_n mbist_en}]

# Bound the core-to-host crossings to one core period without latency: the
# acknowledge and the core reset flag enter synchronizers, and the read data
# are held until the host side sees the synchronized acknowledge
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Bound the host-to-core crossings likewise: the request and the host reset
# flag enter synchronizers, and the held request is copied only after the
# synchronized request rises
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Leave hold between the asynchronous clocks unchecked, because the handshake
# decides when the data are taken, not the clock edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
