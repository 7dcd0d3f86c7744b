source [file join [file dirname [info script]] .. constraints shift.sdc]

# The clock-jitter and aging review raised hold uncertainty to 10 ps on every clock after netlist freeze. Setup
# keeps its 35 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# The same review cut the data transition limit to 90 ps at every corner. The clock paths keep the 80 ps that the
# base constraints give them.
set_max_transition 90 [current_design]
