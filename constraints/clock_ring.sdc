create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks ring_clk]
}
