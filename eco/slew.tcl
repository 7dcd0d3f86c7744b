source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 1_setup.odb] {free}
read_spef [file join $base_dir final.spef]
set scenes [scenes_of {free}]
set block [ord::get_db_block]
set db [ord::get_db]

global_route -start_incremental
set before [snapshot]
lock_cells
hold_clock_tree
hold_registers

# Repairs aim 6 ps under the limit: on the base, the sign-off timer read up to 5 ps more than the router's timer on
# the same pin (98.6 against 93.7 ps at u_clock_mux.u_select/A, SS).
set_max_transition 84 [current_design]
set violations [slew_violations $scenes]
puts "slew: [llength $violations] pins over 84 ps, worst [lindex $violations 0]"

# Threshold flavours from slow to fast; a swap between them keeps the footprint.
set flavours {R L SL}

proc drive_value {text} {
  if {[string index $text 0] eq "p"} { set text 0$text }
  string map {p .} $text
}

proc master_parts {name} {
  if {![regexp {^(.+?)x(\d+p\d+|p\d+|\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast flavour]} { return {} }
  list $family [drive_value $drive] $fast $flavour
}

proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# usable masters by family: {drive flavour width master}
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || ![usable [$master getName]]} continue
    set parts [master_parts [$master getName]]
    if {![llength $parts]} continue
    lassign $parts family drive fast flavour
    dict lappend families $family [list $drive $flavour [$master getWidth] $master]
  }
}

# Faster cells of the same function for a driver, cheapest first: a faster threshold of the same size, then the
# larger drives in the same threshold or a faster one.
proc faster_masters {master} {
  set parts [master_parts [$master getName]]
  if {![llength $parts]} { return {} }
  lassign $parts family drive fast flavour
  if {![dict exists $::families $family]} { return {} }
  set rank [lsearch $::flavours $flavour]
  set swaps {}
  set sizes {}
  foreach item [dict get $::families $family] {
    lassign $item other_drive other_flavour width other
    if {$other eq $master || [lsearch $::flavours $other_flavour] < $rank} continue
    if {$other_drive == $drive && $width == [$master getWidth]} {
      lappend swaps [list [lsearch $::flavours $other_flavour] $other]
    } elseif {$other_drive > $drive} {
      lappend sizes [list $other_drive [lsearch $::flavours $other_flavour] $other]
    }
  }
  concat [lmap item [lsort -integer -index 0 $swaps] { lindex $item 1 }] \
    [lmap item [lsort -real -index 0 [lsort -integer -index 1 $sizes]] { lindex $item 2 }]
}

# Taken sites of each row, from the cells, taps and macros with their halos. A larger cell is only taken where it
# fits at its own origin, so that no cell of the base moves.
set halo [dbu $macro_halo]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set y [lindex [$row getOrigin] 1]
      if {$y + [[$row getSite] getHeight] > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        dict lappend taken $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] ""]
      }
    }
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fits {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set inside 0
  foreach span [dict get $::row_spans $y] {
    lassign $span low high
    if {[$box xMin] >= $low && [$box xMax] <= $high} { set inside 1 }
  }
  if {!$inside} { return 0 }
  set name [$inst getName]
  foreach item [dict get $::taken $y] {
    lassign $item low high other
    if {$other ne $name && $low < [$box xMax] && $high > [$box xMin]} { return 0 }
  }
  return 1
}

proc occupy {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set name [$inst getName]
  set items [lmap item [dict get $::taken $y] { expr {[lindex $item 2] eq $name ? [list [$box xMin] [$box xMax] $name] : $item} }]
  dict set ::taken $y $items
}

# A flipped cell keeps its right edge in a swap, so its origin is put back, also where it is locked.
proc place_at {inst location} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

proc net_violations {net} {
  with_output_to_variable log { report_check_types -max_slew -violators -net $net -scenes $::scenes -digits 2 }
  regexp -all -line {\(VIOLATED\)$} $log
}

# resizes in place, a few rounds, since a larger cell loads the net before it
set resized {}
for {set round 1} {$round <= 4 && [llength $violations]} {incr round} {
  set drivers {}
  foreach item $violations {
    set pin [pin_named [lindex $item 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} { set net "" }
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] [list $inst $net]
  }
  dict for {name item} $drivers {
    lassign $item inst net
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set original [$inst getMaster]
    set location [$inst getLocation]
    set mended 0
    foreach candidate [faster_masters $original] {
      $inst swapMaster $candidate
      place_at $inst $location
      if {![fits $inst]} continue
      if {[net_violations $net] == 0} {
        set mended 1
        occupy $inst
        dict set resized $name [$candidate getName]
        break
      }
    }
    if {!$mended} {
      $inst swapMaster $original
      place_at $inst $location
    }
  }
  set violations [slew_violations $scenes]
  puts "slew, round $round: [dict size $resized] cells resized so far, [llength $violations] pins over the limit"
}

# Buffers for what no resize in place mends, such as nets driven by registers or long wires.
if {[llength $violations]} {
  repair_design
  set violations [slew_violations $scenes]
  puts "slew, after buffering: [llength $violations] pins over the limit"
}

legalize $before [dict keys $resized]
report_changes "slew" $before
set nets [touched_nets $before]
puts "slew: wires of [destroy_wires $nets] of [llength $nets] touched nets taken out"
global_route -end_incremental

check_slvt_share "slew"
set file [open [file join $reports slew_left.rpt] w]
foreach item $violations { puts $file $item }
close $file
set file [open [file join $reports slew_resized.rpt] w]
dict for {name master} $resized { puts $file "$name $master" }
close $file

save_eco_stage 2_slew
