# The resets are asserted asynchronously and reach only the clear pins of the reset synchronizers,
# which release them on a clock edge. Their arrival is bounded to one core cycle at 850 MHz, and
# hold is not timed on them.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
