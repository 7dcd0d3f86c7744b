source [file join [file dirname [info script]] corners.tcl]

open_stage 8_detail_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the clock net here and join a leaf of the register tree once it is built.
set srams {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    lappend srams [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $srams] SRAM clock pins held off the tree"
if {[llength $srams] != $macros} { utl::error FLW 41 "[llength $srams] clock pins found on $macros macros" }

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# leaves reached from the port through buffers alone
proc root_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && [$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {!$registers} continue
  set port [root_port $net]
  if {$port eq ""} continue
  dict lappend leaves $port [list $net {*}[centre [[$driver getInst] getBBox]]]
}
dict for {port nets} $leaves { puts "clock tree: $port has [llength $nets] ungated leaf nets" }

# An SRAM clock pin loads 25 fF, more than all the registers of a leaf together, and on a leaf net it broke the
# clock transition limit. Each SRAM gets a buffer of its own instead, of the nearest leaf buffer's cell and driven
# from the same net, so its pin sees about the latency of the registers around it.
set index 0
foreach item $srams {
  lassign $item iterm port
  if {![dict exists $leaves $port]} { utl::error FLW 40 "no ungated leaf of $port for [[$iterm getInst] getName]" }
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance Inf
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [[$iterm getInst] getName] on [$buffer getName] beside [$leaf_buffer getName], [format %.1f [microns $best_distance]] um away"
  incr index
}

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# port budgets from the built tree
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
check_constraints
estimate_parasitics -placement

set reports [file join $build_dir reports]
file mkdir $reports
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
report_clock_latency -digits 1 >> [file join $reports cts_skew.rpt]

# clock slew at the register pins
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "clock tree: worst clock pin slew [format %.1f $worst] ps at $worst_pin"
report_check_types -max_slew -violators > [file join $reports cts_limits.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_slvt_share "clock tree"

save_stage 9_clock_tree
