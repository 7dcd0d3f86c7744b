source [file join [file dirname [info script]] .. flow corners.tcl]

open_stage_corners 12_detailed_route

# The timer gives a net held constant by case analysis no transition, so the test mode input is freed to time its
# buffer tree, and the test clock mux then passes both clocks.
unset_case_analysis [get_ports scan_mode]
set spef [expr {[info exists ::env(TRANSITION_SPEF)] ? $::env(TRANSITION_SPEF) : [file join $build_dir final.spef]}]
read_spef $spef
set report [open $::env(TRANSITION_REPORT) w]

# Nets without parasitics would time as bare pins, so every driver with a load must be annotated. Carry outputs of
# full adders that drive nothing are not in the parasitics.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::teeStringEnd]
set bare 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $log] {
  if {[string first / $name] < 0} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { incr bare }
}
puts $report "annotation $bare"

# The timer lists pins by slack against their limit, so limits far below every slew sort them by slew. A clock
# limit below the data limit tells the two kinds apart, and lifting the data limit puts every clock pin first.
proc worst_slew {corner kind marker} {
  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner -max_count 2000 -digits 2
  set log [utl::teeStringEnd]
  foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)} $log] {
    if {$limit == $marker} {
      puts $::report "transition $corner $kind $slew $pin"
      return
    }
  }
  utl::error CHK 1 "no $kind pin among the 2000 worst slews at the $corner corner"
}

foreach corner {slow fast} {
  set_max_transition 0.5 -clock_path [all_clocks]
  set_max_transition 200 [current_design]
  set_max_transition 200 -data_path [all_clocks]
  worst_slew $corner clock 0.5

  set_max_transition 1 [current_design]
  set_max_transition 1 -data_path [all_clocks]
  worst_slew $corner data 1
}

puts $report "transition report complete"
close $report
