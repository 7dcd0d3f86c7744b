source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]

proc ports {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} { lappend names "$bus\[$i\]" }
  return $names
}

# spread pins along an edge
proc place_edge {edge layer wanted pitch low high} {
  set wanted [lsort -real -index 1 $wanted]
  set places {}
  set last [expr {$low - $pitch}]
  foreach item $wanted {
    set last [expr {max([lindex $item 1], $last + $pitch)}]
    lappend places $last
  }
  set next [expr {$high + $pitch}]
  for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $places $i], $next - $pitch)}]
    lset places $i $next
  }
  if {[lindex $places 0] < $low} { utl::error FLW 20 "[llength $wanted] pins do not fit on the $edge edge" }
  foreach item $wanted place $places {
    switch $edge {
      north { set location [list $place $::die_y1] }
      south { set location [list $place $::die_y0] }
    }
    place_pin -pin_name [lindex $item 0] -layer $layer -location $location -force_to_die_boundary
  }
}

# Pass-through bits run straight across, with the egress pins in the middle of the east edge. The west edge leaves
# the egress slots empty, so that bit i stands at one height on both edges.
set data_bits [llength [ports pt_in_data*]]
set side_bits [llength [ports pt_in_side*]]
set pass_bits [concat [bits data 0 [expr {$data_bits / 2 - 1}]] [bits side 0 [expr {$side_bits / 2 - 1}]]]
set egress [concat [ports egr_cmd_valid] [ports egr_cmd_data*] [ports egr_credit*]]
set upper [concat [bits side [expr {$side_bits / 2}] [expr {$side_bits - 1}]] [bits data [expr {$data_bits / 2}] [expr {$data_bits - 1}]]]
set slots [expr {[llength $pass_bits] + [llength $egress] + [llength $upper]}]
set low [expr {$die_y0 + $die_margin_y}]
set high [expr {$die_y1 - $die_margin_y}]
set pitch [expr {($high - $low) / ($slots - 1)}]
puts "pins: $slots slots on the west and east edges, [format %.3f $pitch] um apart, layers $side_pin_layers in turn"
set slot 0
foreach group [list $pass_bits $egress $upper] {
  foreach name $group {
    set y [expr {$low + $slot * $pitch}]
    set layer [lindex $side_pin_layers [expr {$slot % [llength $side_pin_layers]}]]
    if {$group eq $egress} {
      place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    } else {
      regexp {^(data|side)(\[\d+\])$} $name -> kind index
      place_pin -pin_name pt_in_$kind$index -layer $layer -location [list $die_x0 $y] -force_to_die_boundary
      place_pin -pin_name pt_out_$kind$index -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    }
    incr slot
  }
}

# north edge: ingress, clocks and resets, ring
set end_pitch 0.192
set wanted {}
set ingress [concat [ports ing_desc_valid] [ports ing_desc_ready] [ports ing_desc_data*] [ports ing_free_valid] [ports ing_free_ready] [ports ing_free_ptr*]]
set i 0
foreach name $ingress {
  lappend wanted [list $name [expr {$die_x0 + $die_width * (0.12 + 0.30 * $i / [llength $ingress])}]]
  incr i
}
set i 0
foreach name {rst_n clk ring_clk ring_rst_n} {
  lappend wanted [list $name [expr {$die_x0 + $die_width / 2 + ($i - 1) * 4 * $end_pitch}]]
  incr i
}
set ring [concat [ports ring_in_valid] [ports ring_in_data*] [ports ring_out_valid] [ports ring_out_data*] [ports ring_node_id*]]
set i 0
foreach name $ring {
  lappend wanted [list $name [expr {$die_x0 + $die_width * (0.58 + 0.34 * $i / [llength $ring])}]]
  incr i
}
place_edge north $end_pin_layer $wanted $end_pitch [expr {$die_x0 + $die_margin_x}] [expr {$die_x1 - $die_margin_x}]

# south edge: scan chains by sixteenths, pointer return at the centre
set wanted {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend wanted [list "scan_in\[$k\]" [expr {$die_x0 + $die_width * ($k + 0.25) / $scan_chain_count}]]
  lappend wanted [list "scan_out\[$k\]" [expr {$die_x0 + $die_width * ($k + 0.75) / $scan_chain_count}]]
}
set ret [concat [ports ret_valid] [ports ret_ready] [ports ret_ptr*]]
set i 0
foreach name $ret {
  lappend wanted [list $name [expr {$die_x0 + $die_width * (0.40 + 0.20 * $i / [llength $ret])}]]
  incr i
}
lappend wanted [list scan_en [expr {$die_x0 + $die_width * 0.49}]]
lappend wanted [list scan_mode [expr {$die_x0 + $die_width * 0.51}]]
place_edge south $end_pin_layer $wanted $end_pitch [expr {$die_x0 + $die_margin_x}] [expr {$die_x1 - $die_margin_x}]

# every port placed once
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { utl::error FLW 21 "[llength $missing] ports have no pin, first: [lrange $missing 0 4]" }

save_stage 3_pins
