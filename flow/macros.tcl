source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc by_name {insts} {
  lmap pair [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}

# macros by role
set links {}
set flow_state {}
set side_column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $link_cell} {
    lappend links $inst
  } elseif {[string match $flow_state_pattern [$inst getName]]} {
    lappend flow_state $inst
  } else {
    lappend side_column $inst
  }
}
set links [by_name $links]
set flow_state [by_name $flow_state]
set ordered {}
foreach pattern $side_column_order {
  foreach inst $side_column {
    if {[string match $pattern [$inst getName]] && $inst ni $ordered} { lappend ordered $inst }
  }
}
foreach inst $side_column { if {$inst ni $ordered} { lappend ordered $inst } }
set side_column $ordered
if {[llength $links] != 2} { utl::error FLW 10 "expected two $link_cell link banks, found [llength $links]" }
puts "macros: link banks [lmap inst $links { $inst getName }]"
puts "macros: flow state [lmap inst $flow_state { $inst getName }]"
puts "macros: second column [lmap inst $side_column { $inst getName }]"

# pass-through registers, their port buffers and clock gates
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc pass_cells {pattern} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      dict set cells $inst 1
      if {[is_register $inst]} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
        foreach far [[$other getNet] getITerms] {
          if {[is_register [$far getInst]]} { dict set cells [$far getInst] 1 }
        }
      }
    }
  }
  foreach inst [dict keys $cells] {
    if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { dict set cells [$iterm getInst] 1 }
    }
  }
  dict keys $cells
}

# Registers count at the area of their scan twins, which replace them before placement.
proc area {cells} {
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> plain flavour] && [dict exists $::scan_flop_map $plain]} {
      set master [[ord::get_db] findMaster [dict get $::scan_flop_map $plain]$flavour]
    }
    set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $total
}

set pass_west [pass_cells pt_in_*]
set pass_east [pass_cells pt_out_*]
set pass_area [expr {max([area $pass_west], [area $pass_east])}]
set pass_width [expr {ceil($pass_area / (($core_y1 - $core_y0) * $pass_column_density) / $site_width) * $site_width}]
puts "macros: pass-through stages of [llength $pass_west] and [llength $pass_east] cells, columns [format %.2f $pass_width] um wide"

proc snap {value grid origin {direction round}} {
  set steps [expr {($value - $origin) / $grid}]
  switch $direction {
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    floor { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {$origin + $steps * $grid}
}

# Columns run west to east with their pins toward the channels. The kit puts the pins on the west edge, so R0
# faces west and MY east. Columns of one group stand back to back, and a second flow-state column faces a channel
# of its own, in front of the back of the second column.
set split [expr {int(ceil(double([llength $flow_state]) / $flow_state_column_limit))}]
set per_column [expr {int(ceil(double([llength $flow_state]) / max(1, $split)))}]
set groups [list [list [list MY [lindex $links 0]]]]
if {$split <= 1} {
  lappend groups [list [list R0 {*}$flow_state] [list MY {*}$side_column]]
} else {
  lappend groups [list [list R0 {*}[lrange $flow_state 0 $per_column-1]] [list MY {*}[lrange $flow_state $per_column end]]]
  lappend groups [list [list MY {*}$side_column]]
}
lappend groups [list [list R0 [lindex $links 1]]]

proc column_width {column} {
  set width 0.0
  foreach inst [lrange $column 1 end] { set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}] }
  return $width
}

set used 0.0
foreach group $groups {
  foreach column $group { set used [expr {$used + [column_width $column] + 2 * $macro_halo}] }
}
set span [expr {$core_x1 - $core_x0 - 2 * $pass_width}]
set channel [expr {($span - $used) / ([llength $groups] - 1)}]
if {$channel < 4 * $macro_halo} { utl::error FLW 11 "logic channels of [format %.2f $channel] um do not fit" }
puts "macros: [expr {[llength $groups] - 1}] logic channels of [format %.2f $channel] um"

# stack the columns, halo to halo
set x [expr {$core_x0 + $pass_width}]
set column_spans {}
foreach group $groups {
  foreach column $group {
    set orient [lindex $column 0]
    set width [column_width $column]
    set pitch_total 0.0
    set macros [lrange $column 1 end]
    foreach inst [lrange $macros 0 end-1] {
      set pitch_total [expr {$pitch_total + [snap [expr {[microns [[$inst getMaster] getHeight]] + 2 * $macro_halo}] $macro_y_grid 0 ceil]}]
    }
    set height [expr {$pitch_total + [microns [[[lindex $macros end] getMaster] getHeight]]}]
    set top [snap [expr {($core_y0 + $core_y1 + $height) / 2}] $macro_y_grid 0]

    # the outer columns keep their halos clear of the pass-through columns
    if {$group eq [lindex $groups 0]} {
      set left [snap [expr {$x + $macro_halo}] $site_width $core_x0 ceil]
    } elseif {$group eq [lindex $groups end]} {
      set left [snap [expr {$core_x1 - $pass_width - $macro_halo - $width}] $site_width $core_x0 floor]
    } else {
      set left [snap [expr {$x + $macro_halo}] $site_width $core_x0]
    }
    set y $top
    foreach inst $macros {
      set master_width [microns [[$inst getMaster] getWidth]]
      set master_height [microns [[$inst getMaster] getHeight]]
      set inst_x [expr {$orient eq "R0" ? $left : [snap [expr {$left + $width - $master_width}] $site_width $core_x0]}]
      set y [snap [expr {$y - $master_height}] $macro_y_grid 0]
      place_macro -macro_name [$inst getName] -location [list $inst_x $y] -orientation $orient
      puts "macros: [format %-50s [$inst getName]] $orient at [format {%8.3f %8.3f} $inst_x $y]"
      set y [expr {$y + $master_height - [snap [expr {$master_height + 2 * $macro_halo}] $macro_y_grid 0 ceil]}]
    }
    lappend column_spans [list [expr {$left - $macro_halo}] [expr {$left + $width + $macro_halo}] [expr {$top - $height - $macro_halo}] [expr {$top + $macro_halo}]]
    set x [expr {$left + $width + $macro_halo}]
  }
  set x [expr {$x + $channel}]
}

# soft blockages in the channel mouths
for {set i 0} {$i < [llength $column_spans] - 1} {incr i} {
  lassign [lindex $column_spans $i] - west_edge west_bottom west_top
  lassign [lindex $column_spans $i+1] east_edge - east_bottom east_top
  if {$east_edge - $west_edge < 1.0} continue
  set top [expr {min($west_top, $east_top)}]
  set bottom [expr {max($west_bottom, $east_bottom)}]
  create_blockage -soft -region [list $west_edge [expr {$top - $channel_mouth_depth}] $east_edge $top]
  create_blockage -soft -region [list $west_edge $bottom $east_edge [expr {$bottom + $channel_mouth_depth}]]
}

# pass-through columns as fences
foreach {name cells x0 x1} [list pass_west $pass_west $core_x0 [expr {$core_x0 + $pass_width}] \
                                  pass_east $pass_east [expr {$core_x1 - $pass_width}] $core_x1] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [$core yMin] [dbu $x1] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
}

# legality
set faults 0
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { puts "macros: $name is not placed"; incr faults; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macros: $name lies outside the core"
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    puts "macros: $name is off the placement grid at [microns [$box xMin]] [microns [$box yMin]]"
    incr faults
  }
  set halo [dbu $macro_halo]
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] - $halo < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo} {
      puts "macros: $name overlaps [$other getName] or its halo"
      incr faults
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}
if {$faults} { utl::error FLW 12 "$faults macro placement faults" }

save_stage 2_macros
