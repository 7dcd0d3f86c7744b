source [file join [file dirname [info script]] common.tcl]

# One view a session: with both corners loaded, the fast timing model would take the slow clock-to-output delays.
set view $::env(VIEW)
set views [file join $build_dir handoff]
file mkdir $views
set database [file join $build_dir 6_finish.odb]
set spef [file join $build_dir final.spef]

switch $view {
  abstract {
    open_eco_stage $database {func shift}
    read_spef $spef
    write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]

    # The hand-off constraints are written out from the timer, so the port budgets stand with the reference pin
    # that the mean clock arrival gave, and nothing is sourced from the sign-off command's installation.
    foreach mode {func shift} {
      write_sdc -mode $mode [file join $views ${top_module}_$mode.sdc]
    }
  }
  slow - fast {
    set ::clock_tree_built 1
    foreach file [expr {$view eq "slow" ? $liberty_files : $fast_liberty_files}] { read_liberty $file }
    read_db $database
    read_spef $spef

    # The ports' driving cells are left out, because the model would add the driver's delay to every arc and the
    # integrator's own drivers take their place.
    rename ::set_driving_cell ::eco_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc [file join $eco_dir func.sdc]
    rename ::set_driving_cell {}
    rename ::eco_set_driving_cell ::set_driving_cell

    # the port loads of the constraints count only once the parasitics are read again
    read_spef $spef
    report_check_types -max_delay -min_delay -format slack_only -digits 1
    write_timing_model -library_name ${top_module}_$view [file join $views ${top_module}_$view.lib]
  }
  default {
    utl::error ECO 20 "unknown view $view, expected abstract, slow or fast"
  }
}
