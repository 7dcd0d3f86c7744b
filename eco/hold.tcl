source [file join [file dirname [info script]] common.tcl]

open_eco_stage [file join $build_dir 2_slew.odb] {func shift}
read_spef [file join $base_dir final.spef]

global_route -start_incremental
set before [snapshot]
lock_cells
hold_clock_tree

# Hold repair would also resize cells to slow them down, and a larger cell of the base may have to move. Every
# cell there is now is held, so the repair only adds buffers.
set_dont_touch [get_cells *]
report_scenes "before hold repair" {func shift}

# The router's timer read the base's hold 2 to 3 ps better than the sign-off timer did, so ends are repaired to
# 4 ps over the new uncertainty. The buffer cap keeps the repair within the cell budget of the revision.
repair_timing -hold -hold_margin 4 -max_buffer_percent 2

legalize $before
report_changes "hold" $before
set nets [touched_nets $before]
puts "hold: wires of [destroy_wires $nets] of [llength $nets] touched nets taken out"
global_route -end_incremental
check_slvt_share "hold"

save_eco_stage 3_hold
