set constraints [file dirname [info script]]

set core_period 1176
set ring_period 5000
set budget(ingress) 530
set budget(egress) 470
set budget(return) 640
set budget(ring) 2500
set budget(pass) 590
set budget(scan) [expr {0.3 * $core_period}]

source [file join $constraints clock_core.sdc]
source [file join $constraints clock_ring.sdc]

# functional mode holds scan and the test clock mux off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints environment.sdc]

# Each measurement of the mean clock arrival walks every register, so it is taken once per clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

source [file join $constraints ports_ingress.sdc]
source [file join $constraints ports_egress.sdc]
source [file join $constraints ports_return.sdc]
source [file join $constraints ports_ring.sdc]
source [file join $constraints ports_pass.sdc]
source [file join $constraints ports_scan.sdc]

source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
