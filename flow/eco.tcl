# ------------------------------------------------------------------
# eco.tcl    Timing repair on the extracted routed block
# ------------------------------------------------------------------
#
# The routed block is extracted with OpenRCX and each corner reads the
# result. Repair then works on those parasitics: slew and capacitance
# limits first, then setup and hold. Cells that repair leaves alone are
# locked while the new and resized ones are legalized, the wires of
# every net that touches a changed cell are removed, and those nets
# alone are routed again, globally and in detail.

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/5_route.odb
read_corner_libs
source $platform_dir/dont_use.tcl
set_flow_rc
set block [ord::get_db_block]
set_thread_count $flow(route_threads)

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules for both corners. Each corner
# reads the SPEF, again after the constraints, whose port loads are
# timed wrongly until it is read anew.
proc extract_block {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc read_parasitics {spef} {
    global flow
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $spef
    }
}

extract_block $build_dir/reports/eco_before.spef
read_parasitics $build_dir/reports/eco_before.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $build_dir/reports/eco_before.spef

set before_size [size_line]
set before_slacks [slack_lines]
set before_limits [limit_line]
puts [join [concat [list $before_size] $before_slacks [list $before_limits]] "\n"]
write_paths $build_dir/reports/eco_before_paths.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Each instance's master and place before repair
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set states [instance_states]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) \
    -clock $flow(min_clock_layer)-$flow(max_signal_layer)
set_global_routing_layer_adjustment $flow(min_signal_layer)-$flow(max_signal_layer) $flow(route_adjustment)
global_route -start_incremental

tee -variable design_log [list repair_design -verbose]
tee -variable repair_log [list repair_timing -setup_margin $flow(eco_setup_margin) \
    -hold_margin $flow(eco_hold_margin) -max_buffer_percent $flow(eco_buffer_limit) -verbose]

# Only new and resized cells move: every other placed cell is locked
# for legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $states $name]} continue
    if {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
tee -variable placement_log [list detailed_placement]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Changed: new, resized or moved cells. Removed cells have left their
# nets already.
set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $states $name]} {
        incr added
    } elseif {[lindex [dict get $states $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $states $name] ne $state} {
        incr moved
    } else {
        continue
    }
    lappend changed $inst
}
set removed 0
set names {}
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
dict for {name state} $states {
    if {![dict exists $names $name]} { incr removed }
}

# The wires of each signal net on a changed cell go, and the router
# connects those nets again
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted { destroy_wire $net }
puts [format "eco: %d cells added, %d resized, %d moved, %d removed; %d nets to route again" \
    $added $resized $moved $removed [dict size $rerouted]]
tee -variable router_log [list global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt]
set eco_overflow [route_overflow $router_log]
if {[lindex $eco_overflow 0] > 0} { flow_fail "global route overflow after the repair: $eco_overflow" }

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# An incremental detailed route can stop at a pin with no access point
# (DRT-1231), on a net that repair did not touch. That net's wires go
# as well, and the route runs again.
set drc_file $build_dir/reports/eco_drc.rpt
set round 0
while 1 {
    incr round
    file delete $drc_file
    set status [catch {tee -variable detail_log [list detailed_route -output_drc $drc_file -verbose 1 \
        -droute_end_iter $flow(route_iterations)]} message]
    if {!$status} break
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        flow_fail "detailed route after the repair: $message"
    }
    if {$round >= $flow(eco_route_rounds)} { flow_fail "detailed route still stops at $pin_name after $round rounds" }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "no net on $pin_name, which the router could not reach" }
    puts "eco: round $round stopped at $pin_name, routing [[$iterm getNet] getName] again"
    global_route -start_incremental
    destroy_wire [$iterm getNet]
    global_route -end_incremental
}

tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
set antenna_nets 0
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

write_db $build_dir/5_eco.odb

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------

extract_block $build_dir/reports/eco_after.spef
read_parasitics $build_dir/reports/eco_after.spef
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $build_dir/reports/eco_after.spef
write_paths $build_dir/reports/eco_paths.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set count 0
if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} { incr count }
    }
    close $channel
}
set logged [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $detail_log] end]
if {$logged eq ""} { flow_fail "no violation count in the router's log" }
if {$logged != $count} { flow_fail "the router's log gives $logged violations, its DRC file $count" }

set report [open $build_dir/reports/eco.rpt w]
puts $report "Before the repair, extracted, flow constraints"
puts $report "  $before_size"
foreach line $before_slacks { puts $report "  $line" }
puts $report "  $before_limits"
puts $report "Repair"
puts $report [format "  %d cells added, %d resized, %d moved, %d removed" $added $resized $moved $removed]
puts $report [format "  %d nets routed again in %d detailed route rounds" [dict size $rerouted] $round]
foreach line [split "$design_log\n$repair_log" "\n"] {
    if {[regexp {RSZ-00(34|35|36|37|38|39|40|41|46|47|59|60|62|64)|[Ii]nserted [0-9]+|[Rr]esized [0-9]+} $line]} {
        puts $report "  [string trim $line]"
    }
}
puts $report [format "  setup margin %d ps, hold margin %d ps" $flow(eco_setup_margin) $flow(eco_hold_margin)]
puts $report "After the repair, extracted, flow constraints"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
puts $report [format "  drc markers %d, antenna nets %d" $count $antenna_nets]
close $report
puts [exec cat $build_dir/reports/eco.rpt]

if {$count > $flow(route_drc_limit)} { flow_fail "$count DRC markers after the repair's detailed route" }
if {$antenna_nets} { flow_fail "$antenna_nets nets break the antenna rules after the repair" }
