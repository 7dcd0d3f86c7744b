source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 3_hold.odb] {func}
read_spef [file join $base_dir final.spef]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the nets without wires are routed; the router may still move the wires of neighbours to make way.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "route: $unrouted nets to route"

detailed_route -output_drc [file join $reports eco_route_drc.rpt] -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
puts "route: $antennas antenna violations"

save_eco_stage 4_route
