source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 5_reslew.odb] {func shift free}

# fill and the final checks
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement -verbose
set drc_report [file join $reports eco_drc_final.rpt]
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "finish: $markers router violations after fill"
if {$markers} { utl::warn ECO 10 "$markers router violations after fill, see $drc_report" }
check_slvt_share "finish"

save_eco_stage 6_finish
write_def [file join $build_dir final.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $build_dir final.v]

# extracted timing in every mode and corner, after the database is written
extract_for_timing [file join $build_dir final.spef]
report_scenes "extracted" {func shift}
foreach scene [scenes_of {func shift}] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > [file join $reports eco_setup_$scene.rpt]
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > [file join $reports eco_hold_$scene.rpt]
}
set slews [slew_violations [scenes_of {free}]]
puts "extracted: [llength $slews] pins over the transition limit[expr {[llength $slews] ? ", worst [lindex $slews 0]" : ""}]"
set file [open [file join $reports eco_slew.rpt] w]
foreach item $slews { puts $file $item }
close $file
report_check_types -max_slew -scenes [scenes_of {free}] -max_count 5 -digits 1
