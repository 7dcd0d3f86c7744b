source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  foreach file $::liberty_files { read_liberty $file }
}

# Unmatched objects in the constraints are only warnings to the timer, so they are caught here and stop the run.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing|is empty).*$} $log]
  if {[llength $misses]} {
    utl::error FLW 1 "[llength $misses] constraints match nothing in $::sdc_file, first: [lindex $misses 0]"
  }

  # The layout leaves the scan enable free, so that repair buffers its net and mends hold on the shift paths. The
  # sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports scan_en]

  source $::platform_dir/setRC.tcl

  # The platform gives the supply layers no resistance, which stops the grid analysis, so the extraction rules' values are set.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

# The router's timer gives a net that case analysis holds constant no transition, so repair_design passes over the
# test mode input's buffer tree, while the sign-off timer times it as any other net (run 21: 123.7 ps against 120 ps
# on that tree at SS). Limits are therefore also repaired, and reported, with the test mode input free, as the scan
# enable always is in the layout; the function mode's case analysis is set again afterwards.
proc with_test_mode_free {script} {
  unset_case_analysis [get_ports scan_mode]
  set status [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports scan_mode]
  return -options $options $result
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp -line {There (?:are|is) (\d+) unconstrained endpoints?} $log -> count]} {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  read_constraints
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# supply pins on their nets
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} { utl::error FLW 3 "$open supply pins are not connected" }
  puts "supply: every supply pin is connected"
}

# Every port that switches meets a buffer first, not logic: an input's buffer stands at its pin and drives all the
# port's loads, and an output's buffer stands at its pin and drives the port alone. The port stays on its own net,
# which often bears the port's name: run 24 moved output ports to the new net instead, and the sign-off command's
# gate-level netlist then joined each such port to the old net of its name, around the buffer. The repairs size these buffers,
# and setup repair may take one out again, so the routing stage calls this once more after its last setup repair.
# Clock inputs are left to the clock tree. Returns the number of buffers added.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 70 "no buffer cell $cell" }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {$port in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    # an output's buffer drives nothing but the port
    if {!$input && [llength $iterms] > 1} { set bare 1 }
    if {!$bare} continue

    set index [llength $added]
    while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} { incr index 1000 }
    set inst [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    $inner setSigType SIGNAL
    set buffer_in [$inst findITerm A]
    set buffer_out [$inst findITerm Y]
    # The port keeps its net, and with it the net's name; the cells move to the new net.
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      $buffer_in connect $net
      $buffer_out connect $inner
    } else {
      $buffer_in connect $inner
      $buffer_out connect $net
    }
    # A buffer of a pass-through port joins the fence of the port's registers. Outside it, legalization puts the
    # buffer across the link bank, and the bit then crosses the bank three times on M6, the only free layer there.
    set group NULL
    foreach iterm $iterms {
      if {[[$iterm getInst] getGroup] ne "NULL"} { set group [[$iterm getInst] getGroup] }
    }
    if {$group ne "NULL"} { $group addInst $inst }

    # at the pin, inside the core; detailed placement makes the place legal
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $port
  }
  puts "ports: [llength $added] buffers added at bare ports[expr {[llength $added] ? ", first [lrange $added 0 4]" : ""}]"
  return [llength $added]
}
