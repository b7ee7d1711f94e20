#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# margin_cts_missed.tcl    Clock tree report whose slack misses the margin
# ------------------------------------------------------------------
#
# Fails: cts

set source $::env(CASE_INPUT)
set copy $::env(CASE_OUTPUT)
file mkdir $copy
foreach stage {place cts grt} {
    set path [file join $source $stage.rpt]
    if {![file exists $path]} {
        puts "no report $path"
        exit 1
    }
    file copy -force $path $copy
}

# Worst slack at the slow corner after repair, far below any margin
set channel [open [file join $copy cts.rpt] r]
set text [read $channel]
close $channel
set start [string first "\nAfter repair\n" $text]
if {$start < 0 || ![regsub -line {^(\s+slow\s+wns\s+)-?[0-9.]+} [string range $text $start end] {\1-999.9} tail]} {
    puts "no slow corner line after repair in [file join $source cts.rpt]"
    exit 1
}
set channel [open [file join $copy cts.rpt] w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$tail"
close $channel
