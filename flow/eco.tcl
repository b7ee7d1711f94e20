# ------------------------------------------------------------------
# eco.tcl    Hold repair on the extracted routed block by flavour swaps
# ------------------------------------------------------------------
#
# The routed block is extracted, and each endpoint that misses hold at
# SS or FF by the flow's constraints gets a slower flavour (LVT or SLVT
# to RVT) on a cell of its data path, one cell an endpoint a round. The
# flavours of a cell share its footprint and pins, so no wire moves and
# nothing is routed again. A buffer-inserting repair needs an
# incremental detailed route, which visits every tile and takes as long
# as the first route (make eco-hold, outside this flow).

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Settings of this stage alone. The margins of hold and setup are the
# flow's (eco_hold_margin, eco_setup_margin).
set flow(eco_swap_rounds)     6     ;# one cell an endpoint a round
set flow(eco_swap_setup_room) 30    ;# ps of setup slack a cell must have to be swapped
set flow(eco_swap_slew)       256   ;# ps at SS on a swapped cell's nets, the repair's 20% inside 320

set stage_start [clock seconds]
read_db $build_dir/5_route.odb
read_corner_libs
set_flow_rc
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Extraction rewrites every wire it reads and drops the router's
# patches, so it runs on copies. Each routed wire is detached and kept,
# and goes back once the SPEF is written.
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
write_spef $build_dir/reports/eco.spef
foreach {net wire} $kept_wires {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
}
unset kept_wires

# Each corner reads the SPEF, again after the constraints, whose port
# loads are timed wrongly until it is read anew.
proc read_parasitics {} {
    global flow build_dir
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $build_dir/reports/eco.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics

# ------------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------------

# Endpoints that miss hold by the margin at one corner, worst first, by
# name: path objects do not outlive a change of the netlist.
proc hold_endpoints {corner} {
    global flow
    set names {}
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner -slack_max $flow(eco_hold_margin) \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$end pin]
        lappend names [list [sta::get_full_name $pin] [$pin is_top_level_port]]
    }
    return $names
}

# The worst hold path end at one endpoint, found anew
proc hold_end {corner endpoint port} {
    set object [expr {$port ? [get_ports $endpoint] : [get_pins $endpoint]}]
    return [lindex [sta::find_timing_paths -path_delay min -scenes $corner -to $object \
        -group_path_count 1 -endpoint_path_count 1] 0]
}

proc hold_counts {} {
    global flow
    set counts {}
    foreach corner [dict keys $flow(corners)] {
        tee -quiet -variable misses [list report_checks -path_delay min -scenes $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1 -format end]
        lappend counts $corner [regexp -all {\(VIOLATED\)} $misses]
    }
    return $counts
}

# Worst setup slack, in ps, through any output of an instance at SS
proc setup_room {inst} {
    set room 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set end [lindex [sta::find_timing_paths -path_delay max -scenes slow -through $pin \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} continue
        set room [expr {min($room, [sta::time_sta_ui [$end slack]])}]
    }
    return $room
}

# Worst slew, in ps, on the nets that an instance drives
proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && [string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

# The slower flavour of a master, or nothing
proc slower {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} { return "" }
    set target ${base}_ASAP7_75t_R
    if {[[ord::get_db] findMaster $target] eq "NULL"} { return "" }
    return $target
}

# Instances on the data path of a path end, launch register first, each
# as the timer's name, the database instance and the timer's instance:
# the clock
# network before the launching register and the capturing register are
# left out. Macros and clock gates are never swapped.
proc data_cells {end} {
    set cells {}
    set started 0
    set start [sta::get_full_name [get_property $end startpoint]]
    set capture [sta::sta_to_db_inst [[$end pin] instance]]
    # The path's pins run from its end back to the clock source, and
    # the data path begins at the start point: an input port, or the
    # launching register's clock pin.
    foreach pin [lreverse [[$end path] pins]] {
        if {!$started} {
            if {[sta::get_full_name $pin] ne $start} continue
            set started 1
        }
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {$inst eq $capture || [regexp {^ICG} [$master getName]] || [$master isBlock]} continue
        set name [sta::get_full_name [$pin instance]]
        if {[lsearch -exact -index 0 $cells $name] < 0} { lappend cells [list $name $inst [$pin instance]] }
    }
    return $cells
}

set before_size [size_line]
set before_slacks [slack_lines]
set before_limits [limit_line]
set before_misses [hold_counts]
write_paths $build_dir/reports/eco_before_paths.rpt

set swaps {}
set undone 0
set rounds 0
set unmended 0
while {$rounds < $flow(eco_swap_rounds)} {
    incr rounds
    set swapped 0
    set unmended 0
    set seen {}
    foreach corner [lreverse [dict keys $flow(corners)]] {
        foreach entry [hold_endpoints $corner] {
            lassign $entry endpoint port
            if {[dict exists $seen $endpoint]} continue
            dict set seen $endpoint 1
            # An earlier swap may have mended it
            set end [hold_end $corner $endpoint $port]
            if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $flow(eco_hold_margin)} continue
            set cells [data_cells $end]
            set done 0
            foreach cell [lreverse $cells] {
                lassign $cell inst db_inst sta_inst
                set master [[$db_inst getMaster] getName]
                set target [slower $master]
                if {$target eq ""} continue
                if {[setup_room $sta_inst] < $flow(eco_swap_setup_room)} continue
                replace_cell $sta_inst $target
                # Undone when it costs setup below the margin, or slew
                # beyond the bound on its output nets
                if {[setup_room $sta_inst] < $flow(eco_setup_margin) || [output_slew $sta_inst] > $flow(eco_swap_slew)} {
                    replace_cell $sta_inst $master
                    incr undone
                    continue
                }
                lappend swaps [list $rounds $corner $endpoint $inst $master $target]
                incr swapped
                set done 1
                break
            }
            if {!$done} { incr unmended }
        }
    }
    puts "eco: round $rounds, $swapped cells swapped, $unmended endpoints without a cell to swap"
    if {!$swapped} break
}

# The routed wires are unchanged; the swaps change masters only
write_db $build_dir/5_eco.odb

write_paths $build_dir/reports/eco_paths.rpt
set channel [open $build_dir/reports/eco_swaps.rpt w]
puts $channel "# round corner endpoint instance from to"
foreach swap $swaps { puts $channel [join $swap " "] }
close $channel

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/eco.rpt w]
puts $report "Routed, extracted, flow constraints, before the swaps"
puts $report "  $before_size"
foreach line $before_slacks { puts $report "  $line" }
puts $report "  $before_limits"
dict for {corner misses} $before_misses { puts $report [format "  %-5s hold misses %6d endpoints" $corner $misses] }
puts $report "Flavour swaps"
set by_master {}
foreach swap $swaps { dict incr by_master "[lindex $swap 4] -> [lindex $swap 5]" }
dict for {pair count} $by_master { puts $report [format "  %-52s %5d" $pair $count] }
puts $report [format "  %d cells in %d rounds, %d swaps undone, %d endpoints left without a cell to swap" \
    [llength $swaps] $rounds $undone $unmended]
puts $report [format "  hold margin %d ps, setup room kept %d ps" $flow(eco_hold_margin) $flow(eco_swap_setup_room)]
puts $report "After the swaps"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
dict for {corner misses} [hold_counts] { puts $report [format "  %-5s hold misses %6d endpoints" $corner $misses] }
puts $report [format "Stage %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build_dir/reports/eco.rpt]

if {[sta::worst_slack -max -corner slow] < $flow(eco_setup_margin)} {
    flow_fail "setup at SS below $flow(eco_setup_margin) ps after the swaps"
}
