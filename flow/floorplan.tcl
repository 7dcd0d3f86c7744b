source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $top_module
read_constraints
check_constraints

# areas of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $width * $height}]
    set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# fixed outline
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sites [expr {int(round(($die_width - 2 * $die_margin_x) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $die_margin_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set free_area [expr {$core_width * $core_height - $keepout_area}]

# the flow-state column and the link banks must fit with a row band at each end
set flow_state_count 0
set flow_state_height 0.0
set link_height 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  if {[$master getName] eq $link_cell} {
    set link_height [expr {max($link_height, $height)}]
  } elseif {[string match $flow_state_pattern [$inst getName]]} {
    incr flow_state_count
    set flow_state_height [expr {max($flow_state_height, $height)}]
  }
}
set columns [expr {max(1, int(ceil(double($flow_state_count) / $flow_state_column_limit)))}]
set per_column [expr {int(ceil(double($flow_state_count) / $columns))}]
set column_height [expr {($per_column - 1) * ceil(($flow_state_height + 2 * $macro_halo) / $macro_y_grid) * $macro_y_grid + $flow_state_height + 2 * $macro_halo}]
set least_height [expr {max($column_height, $link_height + 2 * $macro_halo) + 2 * $end_row_band * $row_height + $macro_y_grid}]

puts "floorplan: standard cells             [format %10.1f $cell_area] um2"
puts "floorplan: macros ([llength $macros])               [format %10.1f $macro_area] um2"
puts "floorplan: macros with $macro_halo um halos     [format %10.1f $keepout_area] um2"
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um (fixed), core [format %.3f $core_width] x [format %.3f $core_height] um ($sites sites, $rows rows)"
puts "floorplan: flow-state column $flow_state_count macros in $columns column(s), [format %.1f $column_height] um, least core height [format %.1f $least_height] um"
puts "floorplan: utilization over the core less macros and halos [format %.2f [expr {100 * $cell_area / $free_area}]] % (outline set at [format %.0f [expr {100 * $target_utilization}]] %)"
if {$least_height > $core_height} {
  error "floorplan: the macro columns need [format %.1f $least_height] um, more than the fixed core height"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
