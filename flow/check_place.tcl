# ------------------------------------------------------------------
# check_place.tcl    Macros and supplies after placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/3_place.odb
set block [ord::get_db_block]

set results {}
proc result {name ok detail} {
    global results
    lappend results $name [expr {$ok ? "PASS" : "FAIL"}] $detail
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
lassign [outline] size notch
set corner [dbu [expr {$size - $notch - $flow(core_margin)}]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $flow(orientations)} { lappend bad "$name orientation [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name status [$inst getPlacementStatus]" }

    # Inside the core L: all four corners in the core, none in the notch
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    } elseif {[$box xMax] > $corner && [$box yMax] > $corner} {
        lappend bad "$name in the notch"
    }

    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result macros [expr {![llength $bad] && [llength $macros] == 14}] \
    [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros legal"}]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin on its net, then the grid checked on a legalized
# copy in memory, where cells sit on the rails.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $floating]}] \
    [expr {[llength $floating] ? "[llength $floating] unconnected: [join [lrange $floating 0 9] {, }]" : "every supply pin on VDD or VSS"}]

detailed_placement
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    set status [catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} message]
    set count [llength [regexp -all -inline -line {^\[WARNING PSM-[0-9]+\].*$} $grid_log]]
    result "grid_$net" [expr {!$status && !$count}] \
        [expr {$status || $count ? "$message, $count warnings" : "connected"}]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/place_check.rpt a]
set failed 0
foreach {name verdict detail} $results {
    puts $report [format "%-4s %-18s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} { incr failed }
}
close $report
puts [exec cat $build_dir/reports/place_check.rpt]
exit [expr {$failed > 0}]
