# the ring handshake holds its request and response data stable while the synchronized toggle
# crosses, so each bus needs only to settle within one core cycle of the faster clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# hold across the crossing is taken by the two-stage synchronizers, not by the timer
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
