#!/usr/bin/env tclsh
# tclsh tools/cell_counts.tcl RUN_DIR..

proc classify {cell} {
    if {[string match fakeram* $cell]} { return macros }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} { return flops }
    if {[string match BUF* $cell]} { return buffers }
    if {[regexp {^(INV|CKINV)} $cell]} { return inverters }
    return logic
}

set columns {flows cells logic buffers inverters flops macros slvt_pct cell_area_um2 macro_area_um2 slack_ps}
puts [join $columns "\t"]

foreach run $argv {
    set count [dict create logic 0 buffers 0 inverters 0 flops 0 macros 0]
    set slvt 0
    set area [dict create cells 0.0 macros 0.0]
    set report [open [file join $run cells.rpt]]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+|fakeram\S+)$} $line -> number cell_area cell]} {
            set group [classify $cell]
            dict incr count $group $number
            set side [expr {$group eq "macros" ? "macros" : "cells"}]
            dict set area $side [expr {[dict get $area $side] + $cell_area}]
            if {[string match *_SL $cell]} { incr slvt $number }
        }
        if {[string match "Chip area*" [string trim $line]]} break
    }
    close $report

    set file [open [file join $run flows]]
    set flows [string trim [read $file]]
    close $file

    set slack none
    set results [open [file join $run results.rpt]]
    while {[gets $results line] >= 0} {
        regexp {^worst slack\s+(\S+)} $line -> slack
    }
    close $results

    set standard [expr {[dict get $count logic] + [dict get $count buffers] + [dict get $count inverters] + [dict get $count flops]}]
    set row [list $flows $standard]
    foreach group {logic buffers inverters flops macros} { lappend row [dict get $count $group] }
    lappend row [format %.1f [expr {100.0 * $slvt / max($standard, 1)}]]
    lappend row [format %.1f [dict get $area cells]] [format %.1f [dict get $area macros]]
    lappend row $slack
    puts [join $row "\t"]
}
