# gatesyn tools/synth.tcl FLOWS OUT_DIR SOURCES..
lassign $argv flows out
set sources [lrange $argv 2 end]
file mkdir $out
set record [open $out/flows w]
puts $record $flows
close $record
set_thread_count 4

source [file join [file dirname [info script]] libraries.tcl]
foreach library $libraries {
    read_liberty $library
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps for SDFH.
# The rest of the list is the layout flow's own.
set_dont_use {DFFHQx4_* SDF* DFFLQ* DHL* DLL* ICGx*DC* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top qm_top -parameter FLOWS=$flows $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The timer here lets clk through the test clock mux although scan_mode is held at 0, which
# would time the ring node at 850 MHz. The ring clock is therefore defined again at the mux
# output, for synthesis only.
create_clock -name ring_clk -period 5000 [get_nets u_clock_mux.clk_out]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]

# enables become clock gates, since each kit flop would otherwise need a hold multiplexer
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

synthesize -stages $out/stages

write_netlist $out/qm_top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5000 -format end > $out/endpoints.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.txt
