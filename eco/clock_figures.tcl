source [file join [file dirname [info script]] common.tcl]

# Clock insertion delay of the revision at one corner, for the integration notes: the rising edge's arrival from the
# clock port to the clock pins of the registers and of the SRAMs, earliest and latest, with the function mode's
# constraints (derates and the ports' driving cells included) and the router's extraction. One corner a session,
# since with both loaded the clocks' latencies mix the corners.
set corner $::env(CORNER)
switch $corner {
  slow { set files $liberty_files }
  fast { set files $fast_liberty_files }
  default { utl::error ECO 30 "unknown corner $corner, expected slow or fast" }
}
set ::clock_tree_built 1
foreach file $files { read_liberty $file }
read_db [file join $build_dir 6_finish.odb]
read_sdc [file join $eco_dir func.sdc]
read_spef [file join $build_dir final.spef]

# Each clock pin of a register or an SRAM is sorted by the one clock that reaches it in the function mode.
set found [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set clocks [get_full_name [get_property $pin clocks]]
  if {[llength $clocks] != 1} {
    utl::error ECO 31 "[get_full_name $pin] has [llength $clocks] clocks ($clocks) in the function mode, expected one"
  }
  set inst [$pin instance]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "sram" : "register"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error ECO 32 "no arrival at [get_full_name $pin]"
  }
  dict lappend found "$clocks $kind" [list $early $late]
}

set out [open [file join $reports clock_figures_$corner.txt] w]
foreach key [lsort [dict keys $found]] {
  set arrivals [dict get $found $key]
  set early [tcl::mathfunc::min {*}[lmap a $arrivals {lindex $a 0}]]
  set late [tcl::mathfunc::max {*}[lmap a $arrivals {lindex $a 1}]]
  puts $out [format "%s %s %d sinks, earliest %.1f ps, latest %.1f ps" $corner $key [llength $arrivals] $early $late]
}
# the input transition that the constraints' driving cell gives each clock port, and the port's own arrival, which
# holds the driver's delay if the timer counts it
foreach clock {clk ring_clk} {
  set port [get_ports $clock]
  puts $out [format "%s %s port transition %.1f ps, arrival %.1f ps" $corner $clock \
               [get_property $port slew_max_rise] [get_property $port arrival_max_rise]]
}
close $out
foreach clock {clk ring_clk} {
  if {![dict exists $found "$clock register"]} { utl::error ECO 33 "no register clocked by $clock" }
}
puts [exec cat [file join $reports clock_figures_$corner.txt]]
