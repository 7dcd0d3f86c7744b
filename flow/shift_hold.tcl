source [file join [file dirname [info script]] corners.tcl]

# Shift mode clocks the ring node from clk, so scan hops between the ring node and the core become same-clock
# paths that the functional constraints leave out (their clocks are asynchronous there). Hold is repaired here
# against the shift-mode constraints, before routing.
set sdc_file [file join [file dirname $sdc_file] shift.sdc]

open_stage_corners 10_timing_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_corners "shift, before"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
check_slvt_share "shift hold"
report_corners "shift, after"

set reports [file join $build_dir reports]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $reports shift_hold_timing.rpt]

save_stage 10_shift_hold
