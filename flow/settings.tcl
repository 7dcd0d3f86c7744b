# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_cells {fakeram_256x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x28}
set macro_lefs [lmap cell $macro_cells { file join $platform_dir lef $cell.lef }]

# slow corner libraries
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend liberty_files {*}[lmap cell $macro_cells { file join $platform_dir lib NLDM $cell.lib }]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICGx*DC*}

# inputs and outputs
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/syn/qm_top.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/func.sdc"}]
set top_module qm_top

# floorplan
# The outline was set at 52% utilization from the netlist of the RTL freeze and is now a fixed figure.
set die_width 189.00
set die_height 302.40
set target_utilization 0.52
set core_aspect 1.6
set macro_halo 2.0

# Macros stand on a 2.16 um grid in y, the least common step of the rows (0.27 um) and the M4 tracks (0.048 um),
# so that the SRAM pins lie on tracks.
set macro_y_grid 2.16
set end_row_band 10
set die_margin_x 1.35
set die_margin_y 2.16
set signal_layers M2-M7
set top_signal_layer M7

# macros
set link_cell fakeram7_2048x39
set flow_state_pattern {*flow*}
set flow_state_column_limit 4
set channel_mouth_depth 4.0
# The pass-through columns are sized by their registers and clock gates alone. The port buffers join them, and the
# hold and slew buffers of the later repairs and of the revision must stand beside the registers, whose outputs cross
# the link banks on M6, so the density leaves room for all of them.
set pass_column_density 0.30
set side_column_order {*free* *list* *status* *weight*}

# pins: the west and east edges alternate M4 and M6, the layers on which the pass-through bus runs east
set side_pin_layers {M4 M6}
set end_pin_layer M5

# power grid and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set supply_pin_layer M9

# scan
set scan_chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_first_stage_pattern {*sync?meta*}
# The reset synchronizers' first two flops have an asynchronous clear and no scan twin, so they stay out by cell.
set scan_exclude_patterns {}
set scan_tie_cell TIELOx1_ASAP7_75t_R

# placement
set place_density 0.65
# the buffer put on each port that meets logic; the repairs size it
set port_buffer_cell BUFx2_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M7
set clock_max_skew 30
set clock_max_slew 60

# timing repair
set hold_margin 5
set slvt_share_limit 0.28

# routing
# Global routing keeps no tracks back. With 0.2 held back (and still with 0.05), up to a hundred gcell edges at the
# pin edge of the weight SRAM stayed over capacity by one track, although every one of them had free tracks.
set routing_adjustment 0.0
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# layout stream
set cell_gds [lmap vt {L R SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set stream_tech $platform_dir/KLayout/asap7.lyt
# The kit ships no layouts of the SRAMs, so they stay empty cells in the stream.
set stream_allow_empty {fakeram.*}
