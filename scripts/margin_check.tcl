#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# margin_check.tcl    Stage setup slack against each stage's margin
# ------------------------------------------------------------------

if {$argc != 2} {
    puts "usage: margin_check.tcl SETTINGS REPORTS"
    exit 2
}
lassign $argv settings_path reports
source $settings_path

# Liberty corner SS, by its analysis corner's name
set slow ""
dict for {corner lib_corner} $flow(corners) {
    if {$lib_corner eq "SS"} { set slow $corner }
}

proc read_report {path} {
    if {![file exists $path]} { return "" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Worst setup slack at SS from each stage's report: the placement
# report's first line, and the slow corner's line in the section of
# the clock tree and global route reports named here.
proc stage_wns {stage text} {
    global slow
    switch $stage {
        place {
            if {[regexp -line {^wns\s+(-?[0-9.]+)\s*ps} $text -> wns]} { return $wns }
        }
        cts - grt {
            set heading [dict get {cts "After repair" grt "Final"} $stage]
            set start [string first "\n$heading\n" "\n$text"]
            if {$start < 0} { return "" }
            set section [string range $text $start end]
            if {[regexp -line "^\\s+$slow\\s+wns\\s+(-?\[0-9.\]+)" $section -> wns]} { return $wns }
        }
    }
    return ""
}

set failed 0
puts [format "%-6s %-6s %10s %10s" "" stage "wns ps" "margin ps"]
foreach stage {place cts grt} {
    set key ${stage}_setup_margin
    set text [read_report [file join $reports $stage.rpt]]
    set wns [stage_wns $stage $text]
    if {![info exists flow($key)]} {
        puts [format "FAIL   %-6s no flow(%s) in %s" $stage $key $settings_path]
        set failed 1
    } elseif {$text eq ""} {
        puts [format "FAIL   %-6s no report %s" $stage [file join $reports $stage.rpt]]
        set failed 1
    } elseif {$wns eq ""} {
        puts [format "FAIL   %-6s no worst slack at %s in %s" $stage $slow [file join $reports $stage.rpt]]
        set failed 1
    } elseif {$wns < $flow($key)} {
        puts [format "FAIL   %-6s %10.1f %10.1f" $stage $wns $flow($key)]
        set failed 1
    } else {
        puts [format "PASS   %-6s %10.1f %10.1f" $stage $wns $flow($key)]
    }
}

if {$failed} {
    puts "margin check FAILED"
    exit 1
}
puts "margin check passed"
