source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 3_hold.odb] {func}
read_spef [file join $base_dir final.spef]
set_routing_layers -signal $signal_layers -clock $clock_layers

hold_clock_tree
route_changed_nets "route" [file join $reports eco_route_drc.rpt]

set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
puts "route: $antennas antenna violations"

save_eco_stage 4_route
