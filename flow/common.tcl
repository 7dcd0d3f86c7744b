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
