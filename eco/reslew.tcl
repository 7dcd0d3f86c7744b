source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 4_route.odb] {func shift free}
set scenes [scenes_of {free}]
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_clock_tree
hold_registers
load_masters

# wire length by layer, driver and loads of the net at a pin, for the log
proc describe_pin {pin} {
  set found [pin_named $pin]
  if {$found eq ""} { return "$pin: not found" }
  set net [get_nets -quiet -of_objects $found]
  if {$net eq "" || $net eq "NULL"} { return "$pin: no net" }
  set db_net [sta::sta_to_db_net $net]
  set lengths {}
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] != 5} continue
      lassign $shape layer x0 y0 x1 y1
      dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set layers [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.1f" $layer [microns $length] }]
  set drivers [lmap term [get_pins -quiet -of_objects $net -filter "direction == output"] {
    format "%s (%s)" [get_full_name $term] [get_property [get_cells -of_objects $term] ref_name]
  }]
  set ports [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }]
  set loads [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - [llength $drivers]}]
  format "%s: net %s, driver %s, %d loads, wire um %s" $pin [$db_net getName] [concat $drivers $ports] $loads [join $layers {, }]
}

# The route lengthens some nets beyond what the slew stage saw on the base's extraction, so the routed layout is
# extracted and mended to the same aim of 84 ps, and the changed nets routed again. A new route can lengthen other
# nets, hence the rounds. The aim is set in the free mode, whose scenes the repairs read; a limit set in another
# mode would leave them at 90 ps.
set_mode free
set_max_transition 84 [current_design]

set spef [file join $build_dir reslew.spef]
set before [snapshot]
set resized_all {}
set rounds 3
for {set round 1} {1} {incr round} {
  extract_for_timing $spef
  set violations [slew_violations $scenes]
  set over [lmap item $violations { expr {[lindex $item 1] > 90 ? $item : [continue]} }]
  puts "reslew, extraction $round: [llength $violations] pins over 84 ps, [llength $over] over 90 ps, worst [lindex $violations 0]"
  foreach item $violations { puts "reslew, extraction $round: [lindex $item 1] ps at [describe_pin [lindex $item 0]]" }
  if {$round == 1} { report_scenes "reslew, routed" {func shift} }
  if {![llength $violations] || $round > $rounds} break

  global_route -start_incremental
  set state [snapshot]
  lock_cells
  map_sites
  lassign [resize_drivers "reslew $round" $violations] resized violations
  set resized_all [dict merge $resized_all $resized]

  # Every cell is held for the buffering, so that it only adds cells and no cell of the base is sized and moved.
  if {[llength $violations]} {
    set free_cells [lmap inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} continue
      sta::db_inst_to_sta $inst
    }]
    set_dont_touch $free_cells
    repair_design
    unset_dont_touch $free_cells
    set violations [slew_violations $scenes]
    puts "reslew $round, after buffering: [llength $violations] pins over 84 ps"
  }

  legalize $state [dict keys $resized]
  set changed [report_changes "reslew $round" $state]
  set nets [touched_nets $state]
  puts "reslew $round: wires of [destroy_wires $nets] of [llength $nets] touched nets taken out"
  global_route -end_incremental
  if {![llength [dict get $changed added]] && ![llength [dict get $changed resized]]} {
    puts "reslew $round: no repair left to try"
    break
  }
  route_changed_nets "reslew $round" [file join $reports eco_reslew_drc.rpt]
}

report_changes "reslew" $before
report_scenes "reslew, mended" {func shift}
set file [open [file join $reports reslew_left.rpt] w]
foreach item $violations { puts $file $item }
close $file
set file [open [file join $reports reslew_resized.rpt] w]
dict for {name master} $resized_all { puts $file "$name $master" }
close $file
if {[llength $over]} {
  utl::error ECO 30 "[llength $over] pins over 90 ps after the repairs, worst [lindex $over 0]"
}
if {[llength $violations]} { utl::warn ECO 31 "[llength $violations] pins between 84 and 90 ps, see reslew_left.rpt" }

set antennas [check_antennas -report_file [file join $reports eco_reslew_antenna.rpt]]
puts "reslew: $antennas antenna violations"
check_slvt_share "reslew"

save_eco_stage 5_reslew
