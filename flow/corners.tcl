source [file join [file dirname [info script]] common.tcl]

set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

# Fast corner libraries are the twins of the slow ones by name. The SRAM views carry no corner in their names, so
# the same file serves both.
set fast_liberty_files {}
foreach file $liberty_files {
  set fast [string map {_SS_ _FF_} $file]
  if {![file exists $fast]} { utl::error FLW 51 "no fast corner library beside $file" }
  lappend fast_liberty_files $fast
}

# Every stage behind the tree times against the propagated clocks, and the port budgets then count from the
# mean arrival at the registers.
proc open_stage_corners {name} {
  set ::clock_tree_built 1
  define_corners slow fast
  foreach file $::liberty_files { read_liberty -corner slow $file }
  foreach file $::fast_liberty_files { read_liberty -corner fast $file }
  read_db [file join $::build_dir $name.odb]
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc check_slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts "$stage: $slvt SLVT cells of $cells, [format %.1f $share] %"
  if {$share > 100 * $::slvt_share_limit} {
    utl::error FLW 50 "SLVT cells are [format %.1f $share] % of all, over [expr {100 * $::slvt_share_limit}] %"
  }
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "$stage, $corner corner, setup:"
    report_check_types -corner $corner -max_delay -format slack_only -digits 1
    puts "$stage, $corner corner, hold:"
    report_check_types -corner $corner -min_delay -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
}

# extracted wires for the timer of every corner
proc extract_for_timing {spef} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The technology LEF gives the cut layers no resistance, so the extraction would take every via as a short; the
# kit's RC settings state a resistance for each via layer (in kilohms), which the cut layers get here, in ohms.
proc set_cut_resistances {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
  if {![llength $found]} { utl::error FLW 80 "no via resistance in $::platform_dir/setRC.tcl" }
  foreach {-> via kilohms} $found {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { utl::error FLW 81 "via layer $via of the RC settings is not in the technology" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts "extraction: $via [format %.1f [expr {$kilohms * 1000.0}]] ohm a cut"
  }
}
