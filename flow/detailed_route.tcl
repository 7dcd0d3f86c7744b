source [file join [file dirname [info script]] corners.tcl]

open_stage_corners 11_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $build_dir reports]
file mkdir $reports

detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1

# antennas
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
puts "route: $antennas antenna violations"

# filler cells and the final checks
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement -verbose
set drc_report [file join $reports route_drc_final.rpt]
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "route: $markers router violations after fill"
if {$markers} { utl::warn FLW 70 "$markers router violations after fill, see $drc_report" }

save_stage 12_detailed_route
write_def [file join $build_dir final.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $build_dir final.v]

# extracted timing at both corners, after the database is written
extract_for_timing [file join $build_dir final.spef]
report_corners extracted
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $reports final_timing.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> [file join $reports final_timing.rpt]
with_test_mode_free {
  foreach corner {slow fast} {
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits_$corner.rpt]
  }
}

# inputs of the stream, one option a line
set stream [open [file join $build_dir stream.args] w]
puts $stream "--def\n[file join $build_dir final.def]\n--tech\n$stream_tech\n--top\n$top_module"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $stream "--lef\n$lef" }
foreach gds $cell_gds { puts $stream "--gds\n$gds" }
puts $stream "--allow-empty\n$stream_allow_empty"
close $stream
