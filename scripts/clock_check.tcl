# ------------------------------------------------------------------
# clock_check.tcl    Insertion delay and skew of each clock tree
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Largest insertion delay and skew in ps, per clock and corner, as the
# specification's clock tree limits give them
set limits {
    clk  slow {insertion 450 skew 100}
    clk  fast {insertion 300 skew 70}
    pclk slow {insertion 200 skew 60}
    pclk fast {insertion 120 skew 40}
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach name {CHECK_DB} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set database [file normalize $::env(CHECK_DB)]
read_db $database
read_corner_libs

# Routed blocks are timed on the extracted SPEF at both corners. With
# CHECK_STAGE=cts the tree is timed on the placement estimate instead,
# as the clock tree stage does.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "routed"}]
proc parasitics {} {
    global stage flow
    if {$stage eq "cts"} {
        estimate_parasitics -placement
        return
    }
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
        flow_fail "CHECK_SPEF names no extracted SPEF"
    }
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
}
if {$stage eq "cts"} {
    set_flow_rc
    set_wire_rc -clock -layer $flow(clock_wire_layer)
} elseif {$stage ne "routed"} {
    flow_fail "CHECK_STAGE is routed or cts, not $stage"
}
parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_func.sdc
parasitics

# The figures are the tree's own. On-chip variation is left to the
# timing sign-off, so the derates are removed.
unset_timing_derate

# ------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------

# Rising-edge latency over the clock's register and SRAM clock pins,
# from the latency report: the earliest early arrival, the latest late
# arrival, their difference, and the two sinks
proc tree_figures {clock corner} {
    tee -quiet -variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
    set block [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} "$text\n\n"] 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $block -> low high]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $block -> skew]} {
        flow_fail "no latency figures for $clock at $corner in:\n$text"
    }
    set sinks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+network latency\s+(\S+)\s*$} $block]
    return [list $low $high $skew [lindex $sinks 2] [lindex $sinks end]]
}

set failed {}
puts [format "%-6s %-5s %-5s %10s %10s %10s %11s" "" clock corner "min ps" "max ps" "skew ps" "limits ps"]
foreach {clock corner limit} $limits {
    lassign [tree_figures $clock $corner] low high skew early late
    set insertion_limit [dict get $limit insertion]
    set skew_limit [dict get $limit skew]
    set bad {}
    if {$high > $insertion_limit} { lappend bad insertion }
    if {$skew > $skew_limit} { lappend bad skew }
    set verdict [expr {[llength $bad] ? "FAIL" : "PASS"}]
    puts [format "%-6s %-5s %-5s %10.1f %10.1f %10.1f %5d / %d" $verdict $clock $corner \
        $low $high $skew $insertion_limit $skew_limit]
    puts "       earliest $early"
    puts "       latest   $late"
    if {[llength $bad]} { lappend failed "$clock $corner [join $bad { and }]" }
}

puts "database $database ([expr {$stage eq "cts" ? "placement estimate" : "extracted"}])"
if {[llength $failed]} {
    puts "clock check FAILED: [join $failed {; }] above the limit"
    exit 1
}
puts "clock check passed"
