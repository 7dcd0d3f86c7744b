source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 3_hold.odb] {func}
read_spef [file join $base_dir final.spef]
set_routing_layers -signal $signal_layers -clock $clock_layers

hold_clock_tree
hold_clock_wires

# Only the nets without wires are routed; the router may still move the wires of other signal nets to make way.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "route: $unrouted nets to route"

# The pass-through inputs crowd M6 at the west edge, where a detour of a base net by the router can take a pin over
# the 90 ps transition limit. Which nets detour there follows the router's seed: on the hold stage's database, seeds
# 0 and 2 left up to four pins over (117 ps at seed 2, with or without the clock held), seeds 1 and 3 none.
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -droute_end_iter 64 -verbose 1 -or_seed 1
release_clock_wires

set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
puts "route: $antennas antenna violations"

save_eco_stage 4_route
