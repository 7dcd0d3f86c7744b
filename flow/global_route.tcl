source [file join [file dirname [info script]] corners.tcl]

open_stage_corners 10_shift_hold
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set reports [file join $build_dir reports]
file mkdir $reports

# The router can end with gcell edges still over capacity, so the total of its final congestion report, which only
# -verbose prints, is read.
proc route_without_overflow {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    utl::error FLW 61 "no congestion report in the global route log"
  }
  puts "global route: $overflow gcell edges over capacity"
  if {$overflow} { utl::error FLW 60 "$overflow gcell edges over capacity" }
}

route_without_overflow -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing
report_corners routed

# repair on the routed wires, then a full route again, which takes seconds here
with_test_mode_free { repair_design }
repair_timing -setup -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer_cell
with_test_mode_free { repair_design }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route_without_overflow

global_connect
check_supply_pins
check_slvt_share "global route"

# placed and routed timing at both corners
estimate_parasitics -global_routing
report_corners repaired
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > [file join $reports routed_timing.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> [file join $reports routed_timing.rpt]
with_test_mode_free {
  foreach corner {slow fast} {
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > [file join $reports routed_limits_$corner.rpt]
  }
}

save_stage 11_global_route
