source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan_stitch
buffer_bare_ports $port_buffer_cell

# slew, load and fanout limits, the scan enable's tree among them
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring

# Placed timing before any timing repair, and setup repair ahead of the clock tree, on ideal clocks. Both time
# function mode, because the scan enable has no tree yet and its budget into the clock gates' test enables would
# stop the repair at that end.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
file mkdir [file join $build_dir reports]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > [file join $build_dir reports placed_unrepaired_timing.rpt]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -sort_by_slack -digits 1 \
  > [file join $build_dir reports placed_unrepaired_endpoints.rpt]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# Legalization moves cells far enough in the crowded channels to break slew limits again, so repair once more.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# the placed reports time function mode
set_case_analysis 0 [get_ports scan_en]

global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

# placed timing at the slow corner
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > [file join $reports placed_timing.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [file join $reports placed_timing.rpt]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -sort_by_slack -digits 1 \
  > [file join $reports placed_endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports placed_limits.rpt]

# static drop estimate, fed over the whole top straps, with the timer's default activity
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}

# The pass-through fences have held their registers in the edge columns through placement. They go before the
# database is saved, so that the clock tree and later repairs can put buffers beside those registers.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage 8_detail_place
write_db [file join $build_dir placed.odb]
write_def [file join $build_dir placed.def]
write_verilog -remove_cells $tap_cell [file join $build_dir placed.v]
