# ------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the extracted routed block
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage_start [clock seconds]
read_db $build_dir/5_route.odb
read_corner_libs
source $platform_dir/dont_use.tcl
set_flow_rc
set_thread_count $flow(route_threads)
set block [ord::get_db_block]

# Layers, vias and points of each routed net's wire, by net name
proc wire_shapes {} {
    set decoder [odb::dbWireDecoder]
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set items {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
                lappend items [[$decoder getLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                lappend items [$decoder getPoint]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                lappend items [[$decoder getTechVia] getName]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                lappend items [[$decoder getVia] getName]
            } else {
                lappend items $opcode
            }
        }
        dict set shapes [$net getName] [lsort $items]
    }
    return $shapes
}
set routed_shapes [wire_shapes]

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Extraction rewrites every wire it reads and drops the router's
# patches (76,226 on this block), so it runs on copies. Each routed
# wire is detached and kept, and goes back once the SPEF is written.
set kept_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend kept_wires $net $wire
}

# The kit has one set of extraction rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_before.spef

foreach {net wire} $kept_wires {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
}

# Each corner reads the SPEF, again after the constraints, whose port
# loads are timed wrongly until it is read anew.
proc read_parasitics {spef} {
    global flow
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $spef
    }
}
read_parasitics $build_dir/reports/eco_before.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $build_dir/reports/eco_before.spef

# Endpoints that miss hold, one count a corner
proc hold_misses {} {
    global flow
    set counts {}
    foreach corner [dict keys $flow(corners)] {
        tee -quiet -variable misses [list report_checks -path_delay min -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1 -format end]
        lappend counts $corner [regexp -all {\(VIOLATED\)} $misses]
    }
    return $counts
}

set before_size [size_line]
set before_slacks [slack_lines]
set before_limits [limit_line]
set before_misses [hold_misses]
write_paths $build_dir/reports/eco_before_paths.rpt

# ------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------

# A new session starts with no global route in memory. The routed
# block's guides are loaded first, so that the incremental route works
# from a route for every net (48,849 here, against none without them).
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) \
    -clock $flow(min_clock_layer)-$flow(max_signal_layer)
set_global_routing_layer_adjustment $flow(min_signal_layer)-$flow(max_signal_layer) $flow(route_adjustment)
if {![grt::have_routes]} { flow_fail "5_route.odb holds no global route guides" }
global_route -start_incremental

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set states [instance_states]
set before_counts [master_counts]

tee -variable repair_log [list repair_timing -hold -hold_margin $flow(eco_hold_margin) -setup_margin 0 \
    -max_buffer_percent $flow(eco_buffer_limit) -verbose]
set setup_log ""
if {[sta::worst_slack -max -corner slow] < 0} {
    tee -variable setup_log [list repair_timing -setup -setup_margin 0 -max_buffer_percent $flow(eco_buffer_limit) -verbose]
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $states $name]} continue
    if {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Changed cells: new, resized or moved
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
set after_counts [master_counts]

# ------------------------------------------------------------------
# Rerouted nets
# ------------------------------------------------------------------

set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -variable router_log [list global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt]

set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} { flow_fail "$unguided nets have no guide after the incremental global route" }

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# An incremental detailed route can stop at a pin that has no access
# point (DRT-1231), on a net that the repair did not touch. That net's
# wire goes too, and the route starts again.
set drc_file $build_dir/reports/eco_drc.rpt
set route_start [clock seconds]
set round_limit 4
set rounds 0
set stuck_nets {}
while 1 {
    incr rounds
    file delete $drc_file
    set status [catch {tee -variable detail_log [list detailed_route -output_drc $drc_file -verbose 1 \
        -droute_end_iter $flow(route_iterations)]} message]
    if {!$status} break
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        flow_fail "detailed route after the repair: $message"
    }
    if {$rounds >= $round_limit} { flow_fail "detailed route still stops at $pin_name after $rounds rounds" }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "no net on $pin_name, which the router could not reach" }
    set net [$iterm getNet]
    puts "eco: round $rounds stopped at $pin_name, routing [$net getName] again"
    lappend stuck_nets [$net getName]
    dict set rerouted [$net getName] $net
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
}
set route_seconds [expr {[clock seconds] - $route_start}]

tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
set antenna_nets 0
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

# Written before the extraction below
write_db $build_dir/5_eco.odb

# ------------------------------------------------------------------
# Routing kept
# ------------------------------------------------------------------

# Nets that the repair left alone and whose wire differs from the
# routed block's
set eco_shapes [wire_shapes]
set kept 0
set rewired {}
dict for {name shapes} $routed_shapes {
    if {[dict exists $rerouted $name]} continue
    if {[dict exists $eco_shapes $name] && [dict get $eco_shapes $name] eq $shapes} {
        incr kept
    } else {
        lappend rewired $name
    }
}
set channel [open $build_dir/reports/eco_nets.rpt w]
puts $channel "# Nets routed again after the repair"
foreach name [lsort [dict keys $rerouted]] { puts $channel "rerouted $name" }
puts $channel "# Other nets whose wire changed"
foreach name [lsort $rewired] { puts $channel "changed  $name" }
close $channel

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco.spef
read_parasitics $build_dir/reports/eco.spef
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $build_dir/reports/eco.spef
write_paths $build_dir/reports/eco_paths.rpt

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# The router writes its DRC file only when markers remain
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
set iterations [regexp -all {DRT-0195\] Start} $detail_log]
set wire_length ""
regexp {Total wire length = ([0-9.]+)} [lindex [regexp -all -inline {Total wire length = [0-9.]+} $detail_log] end] -> wire_length
set vias ""
regexp {Total number of vias = ([0-9]+)} [lindex [regexp -all -inline {Total number of vias = [0-9]+} $detail_log] end] -> vias

set report [open $build_dir/reports/eco.rpt w]
puts $report "Before the repair, extracted, flow constraints"
puts $report "  $before_size"
foreach line $before_slacks { puts $report "  $line" }
puts $report "  $before_limits"
dict for {corner misses} $before_misses { puts $report [format "  %-5s hold misses %6d endpoints" $corner $misses] }
puts $report "Repair"
puts $report [format "  %d cells added, %d resized, %d moved" $added $resized $moved]
dict for {master number} $after_counts {
    set was [expr {[dict exists $before_counts $master] ? [dict get $before_counts $master] : 0}]
    if {$number != $was} { puts $report [format "  %-28s %+6d" $master [expr {$number - $was}]] }
}
foreach line [split "$repair_log\n$setup_log" "\n"] {
    if {[regexp {RSZ-00(32|33|34|35|36|37|38|39|40|41|46|47|59|60|62|64)|[Ii]nserted [0-9]+|[Rr]esized [0-9]+} $line]} {
        puts $report "  [string trim $line]"
    }
}
puts $report [format "  hold margin %d ps, setup margin 0 ps, buffer limit %d%%" \
    $flow(eco_hold_margin) $flow(eco_buffer_limit)]
puts $report "Route"
puts $report [format "  nets routed again  %8d" [dict size $rerouted]]
puts $report [format "  of which stuck     %8d  %s" [llength $stuck_nets] $stuck_nets]
puts $report [format "  other nets kept    %8d" $kept]
puts $report [format "  other nets changed %8d" [llength $rewired]]
puts $report [format "  drc markers        %8d" $count]
puts $report [format "  iterations         %8d in %d rounds" $iterations $rounds]
puts $report [format "  wire length        %8s um" $wire_length]
puts $report [format "  vias               %8s" $vias]
puts $report [format "  antenna nets       %8d" $antenna_nets]
puts $report [format "  detailed route     %8d s on %d threads" $route_seconds $flow(route_threads)]
puts $report "After the repair, extracted, flow constraints"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
dict for {corner misses} [hold_misses] { puts $report [format "  %-5s hold misses %6d endpoints" $corner $misses] }
puts $report [format "Stage %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build_dir/reports/eco.rpt]

if {$count > $flow(route_drc_limit)} { flow_fail "$count DRC markers after the repair's detailed route" }
if {$antenna_nets} { flow_fail "$antenna_nets nets break the antenna rules after the repair" }
