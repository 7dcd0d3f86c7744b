source [file join [file dirname [info script]] corners.tcl]

# One view a session: with both corners loaded, the fast timing model would take the slow clock-to-output delays.
set view $::env(VIEW)
set views [file join $build_dir views]
file mkdir $views
set ::clock_tree_built 1

switch $view {
  abstract {
    read_libraries
    read_db [file join $build_dir 12_detailed_route.odb]
    read_sdc $sdc_file
    write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]
    write_sdc -no_timestamp [file join $views $top_module.sdc]
  }
  slow - fast {
    foreach file [expr {$view eq "slow" ? $liberty_files : $fast_liberty_files}] { read_liberty $file }
    read_db [file join $build_dir 12_detailed_route.odb]

    # The ports' driving cells are left out, because the model would add the driver's delay to every arc and the
    # integrator's own drivers take their place.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $sdc_file
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    read_spef [file join $build_dir final.spef]
    report_check_types -max_delay -min_delay -format slack_only -digits 1
    write_timing_model -library_name ${top_module}_$view [file join $views ${top_module}_$view.lib]
  }
  default {
    utl::error FLW 90 "unknown view $view, expected abstract, slow or fast"
  }
}
