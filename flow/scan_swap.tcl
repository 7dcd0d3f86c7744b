source [file join [file dirname [info script]] common.tcl]

open_stage 4_power
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# scan inputs tied low until stitching
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# mux-D flops in place of the plain ones, same drive and flavour
set swapped {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> plain flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude_patterns { if {[string match $pattern $name]} { set excluded 1 } }
  if {$excluded} { incr kept; continue }
  set scan_master [$db findMaster [dict get $scan_flop_map $plain]$flavour]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} { [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet] }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} { $group addInst $scan }
  dict incr swapped "$master -> [$scan_master getName]"
}
dict for {change count} $swapped { puts "scan: $count x $change" }
puts "scan: $kept plain flops left out by name"

# test enable of every clock gate on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates moved to scan_en"

# ties that drove only test enables
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $tie} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

global_connect
check_supply_pins
check_constraints

save_stage 5_scan_swap
