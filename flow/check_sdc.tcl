# ------------------------------------------------------------------
# check_sdc.tcl    One mode's constraints on the placed design
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode $::env(FLOW_MODE)
read_db $build_dir/3_place.odb
read_slow_libs
set results {}

# The SDC must read without a warning: a pattern that matches nothing
# only warns in OpenSTA, and the constraint is then lost.
set sdc $project_dir/constraints/sort_slice_$mode.sdc
set status [catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
if {$status} { lappend warnings $message }
lappend results sdc_$mode [expr {[llength $warnings] ? "FAIL" : "PASS"}] \
    [expr {[llength $warnings] ? [join [lrange $warnings 0 9] "; "] : "read cleanly"}]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1,
# as it is in shift, and would call every register behind one
# unclocked. The check alone releases SE so the clock goes through.
# Sign-off times these registers itself.
set released 0
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set released [llength $gates]
    if {$released} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
}

# Unconstrained endpoints, unclocked registers, loops and the rest
tee -variable setup_log -quiet {check_setup -verbose}
set problems [regexp -all -inline -line {^Warning: .*$} $setup_log]
lappend results constrained_$mode [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    [expr {[llength $problems] ? [join $problems "; "] : "check_setup clean[expr {$released ? ", $released clock gates released" : ""}]"}]
if {[llength $problems]} {
    set channel [open $build_dir/reports/check_setup_$mode.rpt w]
    puts $channel $setup_log
    close $channel
}

set report [open $build_dir/reports/place_check.rpt a]
set failed 0
foreach {name verdict detail} $results {
    puts $report [format "%-4s %-18s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} { incr failed }
}
close $report
exit [expr {$failed > 0}]
