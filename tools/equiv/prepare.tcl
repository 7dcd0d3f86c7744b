#!/usr/bin/env tclsh
# tclsh tools/equiv/prepare.tcl FLOWS WORK_DIR SYNTHESIZED NETLIST STAGES SOURCES..
lassign $argv flows work synthesized netlist stages
set sources [lrange $argv 5 end]
set tools [file dirname [file dirname [file normalize [info script]]]]

source [file join $tools libraries.tcl]
set libraries [lmap library $libraries { file normalize $library }]
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc write_text {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# eqcheck refuses links and inputs in its working folder, so each job gets a real folder
# with its inputs in in/ below it
proc job_folder {work name} {
    file mkdir [file join $work $name]
    set folder [file normalize [file join $work $name]]
    file delete -force [file join $folder in]
    file mkdir [file join $folder in]
    return $folder
}

# scan_out becomes an inner net, for netlists whose chains drive it
proc drop_scan_out {text} {
    regexp -indices {module\s+qm_top\s*\(([^;]*)\)\s*;} $text -> header
    set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
    set ports [lsearch -all -inline -not -exact $ports scan_out]
    set text [string replace $text {*}$header [join $ports ",\n    "]]
    regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
    regexp {module\s+qm_top\s*\(([^;]*)\)\s*;} $text -> header
    if {"scan_out" in [lmap port [split $header ,] { string trim $port }] || [regexp {output\s+(\[15:0\]\s+)?scan_out} $text]} {
        error "scan_out is still an output"
    }
    return $text
}

file mkdir $work
set jobs {}

# synthesis: the RTL against the synthesized netlist, with the stages as hints
set folder [job_folder $work synthesis]
set command [list gatesyn ref --top qm_top -G FLOWS=$flows -o [file join $folder in reference.v] --findings [file join $folder in findings.txt]]
foreach library $libraries {
    lappend command --lib $library
}
exec {*}$command {*}$sources >@ stdout 2>@ stderr
file copy $synthesized [file join $folder in synthesis.v]
file copy $stages [file join $folder in stages]

# Where the RTL leaves a value open, synthesis may choose it, so an x of the reference then
# matches any value of the netlist. Each such place is listed.
set golden_x free
foreach line [split [read_text [file join $folder in findings.txt]] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        puts "reference: $line"
        set golden_x dont_care
    }
}
write_text [file join $folder job.yaml] [string map [list @LIBRARIES@ $quoted @GOLDEN_X@ $golden_x] [read_text [file join $tools equiv synthesis.yaml.in]]]
lappend jobs $folder

# layout: the synthesized netlist against the layout's, register by register
if {[file normalize $netlist] ne [file normalize $synthesized]} {
    set folder [job_folder $work layout]
    set golden [read_text $synthesized]
    set candidate [read_text $netlist]
    if {[regexp {SDFH[a-z0-9]*_ASAP7_75t_} $candidate]} {
        set golden [drop_scan_out $golden]
        set candidate [drop_scan_out $candidate]
        puts "scan chains stitched: scan_out left out of the comparison"
    }
    write_text [file join $folder in synthesis.v] $golden
    write_text [file join $folder in layout.v] $candidate
    write_text [file join $folder job.yaml] [string map [list @LIBRARIES@ $quoted] [read_text [file join $tools equiv layout.yaml.in]]]
    lappend jobs $folder
}

write_text [file join $work jobs] [join $jobs \n]\n
