set constraints [file dirname [info script]]

# the tester shifts at 100 MHz and owns 30% of the period on every port
set core_period 10000
set ring_period 10000
foreach interface {ingress egress return ring pass scan} {
    set budget($interface) [expr {0.3 * $core_period}]
}

source [file join $constraints clock_core.sdc]
source [file join $constraints clock_ring.sdc]

# shift mode: the test clock mux gives the ring node clk, so ring_clk reaches no register
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints environment.sdc]

# Each measurement of the mean clock arrival walks every register, so it is taken once. The ring
# node's ports count from clk, which clocks the ring node in this mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside $core_outside

source [file join $constraints ports_ingress.sdc]
source [file join $constraints ports_egress.sdc]
source [file join $constraints ports_return.sdc]
source [file join $constraints ports_ring.sdc]
source [file join $constraints ports_pass.sdc]
source [file join $constraints ports_scan.sdc]

source [file join $constraints resets.sdc]
