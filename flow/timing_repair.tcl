source [file join [file dirname [info script]] corners.tcl]

open_stage_corners 9_clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constraints
estimate_parasitics -placement
report_corners before

# slew and load limits first, the scan enable's tree among them
repair_design

repair_timing -setup -hold -hold_margin $hold_margin

# Setup repair leaves a few slew misses on the nets that it rebuffered, and mending them can undo some hold cells.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement

check_slvt_share repair

set reports [file join $build_dir reports]
report_corners after
report_clock_skew -digits 1
foreach corner {slow fast} {
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > [file join $reports repaired_limits_$corner.rpt]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $reports repaired_timing.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> [file join $reports repaired_timing.rpt]

save_stage 10_timing_repair
