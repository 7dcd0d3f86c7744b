source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $base_dir 12_detailed_route.odb] {func shift free}
read_spef [file join $base_dir final.spef]

# the base under the revision's limits
report_scenes "base" {func shift}
set summary [open [file join $reports base_misses.rpt] w]
foreach scene [scenes_of {func shift}] {
  with_output_to_variable log {
    report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
  }
  set slacks [lmap {line slack} [regexp -all -inline -line {\s(-[\d.]+) \(VIOLATED\)$} $log] { set slack }]
  set file [open [file join $reports base_hold_$scene.rpt] w]
  puts $file $log
  close $file
  set worst [expr {[llength $slacks] ? "[tcl::mathfunc::min {*}$slacks] ps" : "none"}]
  puts $summary "hold $scene: [llength $slacks] endpoints under 0, worst $worst"
}
foreach scenes {{func_slow func_fast} {shift_slow shift_fast} {free_slow free_fast}} {
  set pins [slew_violations $scenes]
  set worst [expr {[llength $pins] ? [lindex $pins 0] : "none"}]
  puts $summary "slew [join $scenes {, }]: [llength $pins] pins over the limit, worst $worst"
}
close $summary
set file [open [file join $reports base_misses.rpt]]
puts [read $file]
close $file
set file [open [file join $reports base_slew.rpt] w]
foreach item [slew_violations {free_slow free_fast}] { puts $file $item }
close $file

# hold buffers of the base, which repaired hold at 5 ps
set block [ord::get_db_block]
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "base: $hold_count hold buffers, [format %.1f $hold_area] um2 of [format %.1f $cell_area] um2 of cells, [format %.2f [expr {100 * $hold_area / $cell_area}]] %"

# room for the new cells
remove_fillers

save_eco_stage 1_setup
