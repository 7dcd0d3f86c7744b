source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 1_setup.odb] {free}
read_spef [file join $base_dir final.spef]
set scenes [scenes_of {free}]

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

load_masters
map_sites
lassign [resize_drivers "slew" $violations] resized violations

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
