# ------------------------------------------------------------------
# corner_visibility.tcl    Which held shapes the router's check sees
# ------------------------------------------------------------------
#
# Trial script of run E4 (eco_e4.rst, section 2); neither the flow, the
# checks nor the tests use it. It reads an ECO block's final database
# (TRIAL_DB) and the ECO route's wire file (TRIAL_WIRES, which names the
# nets that the ECO routed), represents the other nets' wires as the
# ECO's route session does, and runs drt::check_drc over the box
# TRIAL_BOX (x0 y0 x1 y1 in database units). The report goes to
# TRIAL_OUT. TRIAL_MODE is one of
#   as_read      the wires as the database holds them
#   special      every other net held as special wires
#   special_but  the same, but for the nets named in TRIAL_KEEP (names
#                without the database's backslashes)
#   obstruction  special, with the held shapes in TRIAL_BOX also drawn
#                as obstructions, as eco/route_changed.tcl draws them
# One check_drc runs in each session, since a second one in the same
# session checks the router's first copy of the design.

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
foreach name {TRIAL_DB TRIAL_WIRES TRIAL_BOX TRIAL_OUT TRIAL_MODE} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}

# The procedures of the ECO's route script, and none of its commands
set channel [open [file join $project_dir eco route_changed.tcl] r]
set text [read $channel]
close $channel
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc } $command]} { eval $command }
    set command ""
}
set keep_bin 1000

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set mode $::env(TRIAL_MODE)
if {$mode ni {as_read special special_but obstruction}} { flow_fail "unknown TRIAL_MODE $mode" }
set keep [expr {[info exists ::env(TRIAL_KEEP)] ? $::env(TRIAL_KEEP) : {}}]

set routed {}
set channel [open $::env(TRIAL_WIRES) r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} { dict set routed [lindex $line 1] 1 }
}
close $channel
if {![dict size $routed]} { flow_fail "no net in $::env(TRIAL_WIRES)" }

lassign $::env(TRIAL_BOX) x0 y0 x1 y1
set zone {}
for {set bx [expr {$x0 / $keep_bin}]} {$bx <= $x1 / $keep_bin} {incr bx} {
    for {set by [expr {$y0 / $keep_bin}]} {$by <= $y1 / $keep_bin} {incr by} { dict set zone $bx,$by 1 }
}
set held 0
set obstructions 0
if {$mode ne "as_read"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        if {$mode eq "special_but" && [string map {\\ {}} [$net getName]] in $keep} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        hold_shapes $net $wire
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
        if {$mode eq "obstruction"} { incr obstructions [keep_out $net $zone] }
    }
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $::env(TRIAL_OUT) -marker_name trial
set category [$block findMarkerCategory trial]
if {$category eq "NULL"} { flow_fail "check_drc made no marker category" }
puts "trial $mode: $held nets held, $obstructions obstructions, [$category getMarkerCount] markers"
