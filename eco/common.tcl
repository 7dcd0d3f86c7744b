source [file join [file dirname [info script]] .. flow corners.tcl]

set eco_dir [file dirname [info script]]
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/pnr"}]
set reports [file join $build_dir reports]
file mkdir $reports

# Modes of the revision: func and shift as the sign-off command times them, and free, the function mode with the
# scan enable and the test mode input left free. The router's timer gives a net that case analysis holds constant no
# transition, so only the free mode times the slew of their buffer trees, which the sign-off timer does time.
proc mode_constraints {mode} {
  dict get {func func.sdc shift shift.sdc free func.sdc} $mode
}

# Each mode at both corners, one scene each, as the sign-off command times them one session at a time.
proc open_eco_stage {database modes} {
  set ::clock_tree_built 1
  foreach file $::liberty_files { read_liberty $file }
  foreach file $::fast_liberty_files {
    if {$file ni $::liberty_files} { read_liberty $file }
  }
  read_db $database
  # The port budgets take their reference pin from the scenes defined so far, so each mode is read before the
  # next mode's scenes exist, and the function mode comes first.
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $::fast_liberty_files
    read_sdc -mode $mode [file join $::eco_dir [mode_constraints $mode]]
  }
  if {"free" in $modes} {
    set_mode free
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
  }
  set_mode [lindex $modes 0]
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc scenes_of {modes} {
  set scenes {}
  foreach mode $modes { lappend scenes ${mode}_slow ${mode}_fast }
  return $scenes
}

# worst setup and hold slack of each path group in every scene
proc report_scenes {stage modes} {
  foreach scene [scenes_of $modes] {
    puts "$stage, $scene:"
    report_check_types -scenes $scene -max_delay -min_delay -format slack_only -digits 1
  }
}

# A pin or port by the name that the timer's reports print, whose brackets get_pins would take as a pattern.
proc pin_named {name} {
  set pattern [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set found [get_pins -quiet $pattern]
  if {$found eq "" || $found eq "NULL"} { set found [get_ports -quiet $pattern] }
  if {$found eq "NULL"} { return "" }
  return $found
}

# Pins over the transition limit, worst first, as {pin slew limit}, from the timer's report of every scene given.
proc slew_violations {scenes} {
  with_output_to_variable log { report_check_types -max_slew -violators -scenes $scenes -digits 2 }
  set worst {}
  foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $log] {
    if {![dict exists $worst $pin] || [lindex [dict get $worst $pin] 0] < $slew} {
      dict set worst $pin [list $slew $limit]
    }
  }
  set found {}
  dict for {pin values} $worst { lappend found [list $pin {*}$values] }
  lsort -real -decreasing -index 1 $found
}

# Every instance with its master, place and status, to tell afterwards what a step changed.
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# Instances added, resized, moved and removed since the snapshot.
proc changes_since {state} {
  set found [dict create added {} resized {} moved {} removed {}]
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $state $name]} {
      dict lappend found added $inst
      continue
    }
    lassign [dict get $state $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { dict lappend found resized $inst }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict lappend found moved $inst }
  }
  dict for {name values} $state {
    if {![dict exists $seen $name]} { dict lappend found removed $name }
  }
  return $found
}

proc report_changes {stage state} {
  set found [changes_since $state]
  set counts {}
  foreach kind {added resized moved removed} { lappend counts "[llength [dict get $found $kind]] $kind" }
  puts "$stage: [join $counts {, }]"
  return $found
}

# Only cells that a step adds or resizes may move. Every placed cell is locked before the repairs, which would
# otherwise push neighbours aside to make room, and the resized ones are freed again for the placer, but for those
# that were sized where they stand.
proc lock_cells {} {
  set ::held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM PLACED}} {
      $inst setPlacementStatus LOCKED
      dict set ::held [$inst getName] $status
    }
  }
}

proc legalize {state {in_place {}}} {
  set block [ord::get_db_block]
  dict for {name status} $::held {
    set inst [$block findInst $name]
    if {$name in $in_place} continue
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $state $name] 0]} {
      $inst setPlacementStatus $status
    }
  }
  detailed_placement
  dict for {name status} $::held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
  }
  check_placement -verbose
}

# True where two masters have the same width and every pin of the one lies where the other has it, so that a swap
# keeps the wires.
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} { return 0 }
    }
  }
  return 1
}

# Signal nets whose pins a step added, moved or changed in shape. Their wires are taken out so that the router
# rebuilds them; a clock net among them stops the run, because the clock tree is frozen.
proc touched_nets {state} {
  set found [changes_since $state]
  set db [ord::get_db]
  set instances [concat [dict get $found added] [dict get $found moved]]
  foreach inst [dict get $found resized] {
    set old [$db findMaster [lindex [dict get $state [$inst getName]] 0]]
    if {![same_pins $old [$inst getMaster]]} { lappend instances $inst }
  }
  set nets {}
  foreach inst [lsort -unique $instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" || [dict exists $::clock_nets [$net getName]]} {
        utl::error ECO 1 "clock net [$net getName] touched at [$inst getName]"
      }
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The clock nets and the cells that drive them, gates and tree buffers alike, are left as they are by every repair.
proc hold_clock_tree {} {
  set ::clock_nets {}
  set cells {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![sta::is_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set ::clock_nets [[sta::sta_to_db_net $net] getName] $net }
  }
  set_dont_touch [dict values $::clock_nets]
  set_dont_touch [dict values $cells]
  puts "clock tree: [dict size $::clock_nets] nets and [dict size $cells] cells held"
}

# registers and macros keep their cells and places
proc hold_registers {} {
  set cells [concat [get_cells -filter "is_sequential"] [get_cells -filter "is_macro"]]
  set_dont_touch $cells
  puts "registers and macros: [llength $cells] held"
}

proc save_eco_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

# Every shape of a routed wire as {layer xMin yMin xMax yMax} or {via origin}, in the wire's order.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend shapes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The router moves the wires of any net near a new one, and neither the FIXED wire type nor dont-touch stops it, but
# it never routes a special net and takes its wires as fixed. So each clock net is made special for the route, with
# a special copy of the metal of its wires and vias. The cuts are not copied, because the router's checker reads a
# copied cut over the net's own cut as a cut short (98,975 of them on this design).
proc hold_clock_wires {} {
  set nets {}
  dict for {name net} $::clock_nets { dict set nets $name [sta::sta_to_db_net $net] }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set nets [$net getName] $net }
  }
  set ::held_wires {}
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net isSpecial] || [llength [$net getSWires]]} {
      utl::error ECO 2 "clock net $name already has special wiring"
    }
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 5} {
        odb::dbSBox_create $swire {*}$shape NONE
        incr count
        continue
      }
      lassign $shape via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] eq "CUT"} continue
        odb::dbSBox_create $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        incr count
      }
    }
    $net setSpecial
    dict set ::held_wires $name $shapes
  }
  puts "clock wires: [dict size $::held_wires] nets held with $count special shapes"
}

# The copies go again, and a clock net whose own wiring changed all the same stops the run.
proc release_clock_wires {} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name shapes} $::held_wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} { lappend changed $name }
  }
  puts "clock wires: [dict size $::held_wires] nets released, [llength $changed] changed"
  if {[llength $changed]} {
    utl::error ECO 3 "the route changed the wiring of clock nets [lrange $changed 0 4]"
  }
}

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
proc load_masters {} {
  set ::families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE" || ![usable [$master getName]]} continue
      set parts [master_parts [$master getName]]
      if {![llength $parts]} continue
      lassign $parts family drive fast flavour
      dict lappend ::families $family [list $drive $flavour [$master getWidth] $master]
    }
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
proc map_sites {} {
  set block [ord::get_db_block]
  set halo [dbu $::macro_halo]
  set ::taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y + [[$row getSite] getHeight] > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          dict lappend ::taken $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] ""]
        }
      }
      continue
    }
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set ::row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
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

# Drivers of the pins over the limit resized in place, a few rounds, since a larger cell loads the net before it.
# Returns the resized cells with their new masters, and the pins still over.
proc resize_drivers {stage violations} {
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
    set violations [slew_violations $::scenes]
    puts "$stage, round $round: [dict size $resized] cells resized so far, [llength $violations] pins over the limit"
  }
  list $resized $violations
}

# Only the nets without wires are routed; the router may still move the wires of other signal nets to make way.
proc route_changed_nets {stage drc_report} {
  hold_clock_wires
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
  }
  puts "$stage: $unrouted nets to route"

  # The pass-through inputs crowd M6 at the west edge, where a detour of a base net by the router can take a pin
  # over the 90 ps transition limit. Which nets detour there follows the router's seed: on the hold stage's
  # database, seeds 0 and 2 left up to four pins over (117 ps at seed 2, with or without the clock held), seeds 1
  # and 3 none. The reslew stage mends what detours all the same.
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -or_seed 1
  release_clock_wires
}
