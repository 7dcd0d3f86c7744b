source [file join [file dirname [info script]] common.tcl]

open_stage 6_global_place
set block [ord::get_db_block]

# dead buffers and ties behind a net
proc sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
  }
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { sweep $input }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] [[ord::get_db_block] makeNewNetName]]
  }
  $pin getNet
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
puts "scan: $total flops into $scan_chain_count chains"

# Chain k takes the k-th share of the flops from west to east. It runs north through the western half of its band
# and back south through the eastern half, so both ends lie near its pins on the south edge.
set start 0
set tie_nets {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length [expr {$total / $scan_chain_count + ($k < $total % $scan_chain_count)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set chain [concat [lsort -integer -index 2 [lrange $band 0 $half-1]] [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
  set chain [lmap item $chain { lindex $item 0 }]

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0 && [string match $scan_first_stage_pattern [[lindex $chain $i] getName]]} {incr i -1} {}
  if {$i < 0} { utl::error FLW 30 "chain $k holds only synchronizer first stages" }
  if {$i != $last} {
    set swap [lindex $chain $i]
    lset chain $i [lindex $chain $last]
    lset chain $last $swap
  }

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    lappend tie_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  sweep $old
  puts "scan: chain $k, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
foreach net [lsort -unique $tie_nets] { sweep $net }

check_constraints

save_stage 7_scan_stitch
