source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins
set block [ord::get_db_block]

# taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps, and the top straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps stand at 2.7 um on M5 and M6, half the kit's usual pitch, and at 10.8 um on M7 to M9. With 5.4 um and
# 21.6 um the drop estimate at the slow corner with default activity reached 6.4%. The finer M5 and M6 shorten the
# M1 and M2 rails between straps, which carried most of the drop, and the finer top straps took the rest below 3%.
# M6 and M7 still leave about three quarters of their tracks to signals, the pass-through bus among them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 follow the sign-off rule deck, which wants wider via spacing than the technology LEF gives.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars, reached from the core M5 straps that cross them
define_pdn_grid -name sram -macro -cells [join $macro_cells |] -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_power
write_def [file join $build_dir 4_power.def]
