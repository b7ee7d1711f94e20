# ------------------------------------------------------------------
# macro_gates.tcl    Release 1.2 ECO of the SRAM macro clocks
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {ECO_START ECO_RELEASE} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set release_dir [file normalize $::env(ECO_RELEASE)]
set stage_start [clock seconds]
read_db $::env(ECO_START)
read_corner_libs
set_flow_rc
set_thread_count $flow(route_threads)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Procedures of release 1.1's ECO
# ------------------------------------------------------------------

# Release 1.1's script runs its whole change when sourced, so only its
# procedures are read from it, as they stand.
proc release_procs {path names} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set found {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^proc (\S+) } $command -> name] && $name in $names} {
            uplevel #0 $command
            lappend found $name
        }
        set command ""
    }
    foreach name $names {
        if {$name ni $found} { flow_fail "$path has no procedure $name" }
    }
}

set eco_dir [file dirname [file normalize [info script]]]
release_procs [file join $eco_dir report_status.tcl] {
    cell pin_net net master_of driver output_net signal_loads copies center
    instance_states net_pins wire_shapes read_parasitics
    row_sites mark make_net make_cell reconnect replay_wires touched_slacks
}
release_procs [file join $eco_dir route_changed.tcl] {wire_patches}

# ------------------------------------------------------------------
# Released block
# ------------------------------------------------------------------

set released_states [instance_states]
set released_pins [net_pins]
set released_shapes [wire_shapes]

read_parasitics $release_dir/final.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $release_dir/final.spef
set before_size [size_line]
set before_slacks [slack_lines]
set before_limits [limit_line]

# Setup at SS and hold at FF on each macro's pins, and setup of its reads
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 14} { flow_fail "[llength $macros] macros, not 14" }

proc worst_slack {check corner args} {
    set path [lindex [sta::find_timing_paths -path_delay $check -scenes $corner {*}$args \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { return "none" }
    return [format %.1f [sta::time_sta_ui [$path slack]]]
}

proc macro_lines {} {
    global macros
    set lines {}
    foreach inst $macros {
        set name [$inst getName]
        set inputs [get_pins [list $name/ce_in $name/we_in $name/addr_in* $name/wd_in*]]
        lappend lines [format "%-34s inputs setup SS %7s  hold FF %6s  reads setup SS %7s" $name \
            [worst_slack max slow -to $inputs] [worst_slack min fast -to $inputs] \
            [worst_slack max slow -from [get_pins $name/clk]]]
    }
    return $lines
}
set before_macros [macro_lines]

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) \
    -clock $flow(min_clock_layer)-$flow(max_signal_layer)
set_global_routing_layer_adjustment $flow(min_signal_layer)-$flow(max_signal_layer) $flow(route_adjustment)
if {![grt::have_routes]} { flow_fail "the released database holds no global route guides" }
global_route -start_incremental

# ------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------

# Out for the route and back after it, but under the new cells, as in
# release 1.1's ECO
set filler_masters $flow(fillers)
set fillers {}
foreach inst [$block getInsts] {
    if {[master_of $inst] ni $filler_masters} continue
    lappend fillers [list [$inst getName] [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Rows and their occupancy in a window, for place_clear and mark
proc occupy {window} {
    global rows occupancy site_width
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} continue
        if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2]} continue
        lappend rows $row
    }
    if {![llength $rows]} { flow_fail "no rows in the window $window" }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set occupancy {}
    foreach row $rows { dict set occupancy [$row getName] [row_sites $row] }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2]} continue
        if {[$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} continue
        mark $inst 2
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
            set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_width)}]
            set last [expr {min(([$row_box xMax] - [$row_box xMin]) / $site_width, ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width) - 1}]
            set sites [dict get $occupancy [$row getName]]
            for {set index $first} {$index <= $last} {incr index} { lset sites $index 2 }
            dict set occupancy [$row getName] $sites
        }
    }
}

# ------------------------------------------------------------------
# M2 clearance
# ------------------------------------------------------------------

# Unlike the cells of release 1.1's change, a clock gate draws M2: its
# clock pin's strap and obstructions. Where a released M2 wire crosses
# them, the sign-off's route check finds shorts and end-of-line markers
# that the ECO's route, which holds the released wires, does not (run
# W1: 56 shorts on M2). A gate therefore goes to the nearest free sites
# that no released M2 shape comes within a spacing of, across the wire
# and an end-of-line keep-out along it.
set m2 [[[ord::get_db] getTech] findLayer M2]
set clear_across [dbu 0.018]
set clear_along [dbu 0.09]

proc cell_boxes {inst layer} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    set boxes {}
    foreach box $shapes {
        if {[$box getTechLayer] ne $layer} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        lappend boxes [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
    return $boxes
}

# Segments, via pads and patches of a wire on one layer
proc wire_boxes {wire layer} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set current ""
    set width 0
    set last ""
    set last_ext 0
    set patches [wire_patches $wire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set current [$decoder getLayer]
            set width [$current getWidth]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set ext [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            if {$last ne "" && $current eq $layer} {
                lassign $last x0 y0
                set half [expr {$width / 2}]
                set reach [expr {max($ext, $last_ext)}]
                lappend boxes [list [expr {min($x0, $x) - $reach}] [expr {min($y0, $y) - $half}] \
                    [expr {max($x0, $x) + $reach}] [expr {max($y0, $y) + $half}]]
            }
            set last [list $x $y]
            set last_ext $ext
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $last x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            set current [expr {$current eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            set width [$current getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [lindex $patches 0] dx0 dy0 dx1 dy1
            set patches [lrange $patches 1 end]
            if {$current eq $layer} {
                lassign $last x y
                lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    return $boxes
}

# Released M2 shapes of the nets whose guides reach into a window
proc held_boxes {window} {
    global m2
    lassign $window wx0 wy0 wx1 wy1
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
            set near 1
            break
        }
        if {!$near} continue
        foreach box [wire_boxes $wire $m2] {
            lassign $box x0 y0 x1 y1
            if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
            lappend boxes [list {*}$box $net]
        }
    }
    return $boxes
}

# Nets whose held M2 shapes come too near a cell's M2 shapes
proc m2_conflicts {inst held} {
    global m2 clear_across clear_along
    set nets {}
    foreach shape [cell_boxes $inst $m2] {
        lassign $shape a0 b0 a1 b1
        foreach box $held {
            lassign $box x0 y0 x1 y1 net
            if {$x1 <= $a0 - $clear_along || $x0 >= $a1 + $clear_along} continue
            if {$y1 <= $b0 - $clear_across || $y0 >= $b1 + $clear_across} continue
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# The nearest free sites inside a window, by distance from a point, with
# no M2 conflict. Where every run of free sites has one, the fewest.
proc place_clear {inst point window held} {
    global rows occupancy site_width
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    lassign $window wx0 wy0 wx1 wy1
    set candidates {}
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $wy0 || [$row_box yMax] > $wy1} continue
        set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - [lindex $point 1])}]
        set sites [dict get $occupancy [$row getName]]
        set run 0
        for {set index 0} {$index < [llength $sites]} {incr index} {
            if {[lindex $sites $index] == 2} { set run 0; continue }
            incr run
            if {$run < $width} continue
            set x [expr {[$row_box xMin] + ($index - $width + 1) * $site_width}]
            if {$x < $wx0 || $x + $width * $site_width > $wx1} continue
            lappend candidates [list [expr {abs($x + $width * $site_width / 2 - [lindex $point 0]) + $dy}] $row $x]
        }
    }
    if {![llength $candidates]} { flow_fail "no free sites for [$inst getName]" }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        set conflicts [m2_conflicts $inst $held]
        if {$best eq "" || [llength $conflicts] < [llength [lindex $best 3]]} {
            set best [list $distance $row $x $conflicts]
        }
        if {![llength $conflicts]} break
    }
    lassign $best distance row x conflicts
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    mark $inst 2
    return $conflicts
}

# ------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------

# Each gated macro's clock buffer goes, and a gate takes its place in the
# tree: the leaf that fed the buffer clocks the gate, and the gate drives
# the buffer's net to the macro pin. The gate reads the macro's enable,
# and the scan enable copy with an SE pin nearest the macro pin. The run
# buffer's macros keep their buffers, since the leaf that feeds them,
# routed again, reached them and its other sinks up to 19 ps later at FF
# (run W1).
set gate_master ICGx8DC_ASAP7_75t_L
set gated_units {u_gather u_index_buffer}
set scan_enables [copies [net scan_en]]
set scan_pins {}
foreach copy $scan_enables {
    foreach iterm [signal_loads $copy] {
        if {[[$iterm getMTerm] getName] ne "SE"} continue
        lappend scan_pins [list $copy {*}[center [$iterm getInst]]]
    }
}

proc nearest_scan_enable {point} {
    global scan_pins
    set best ""
    set best_distance -1
    foreach entry $scan_pins {
        lassign $entry copy x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

set gates {}
set crossed {}
set window_half [dbu 12]
foreach macro $macros {
    set name [$macro getName]
    set scope [file dirname $name]
    if {[lindex [split $name /] 0] ni $gated_units} continue
    set clock [pin_net $macro clk]
    set buffer [driver $clock]
    if {$buffer eq "" || ![regexp {^BUFx} [master_of $buffer]]} { flow_fail "$name/clk is not driven by a buffer" }
    if {[llength [$clock getITerms]] != 2} { flow_fail "[$clock getName] feeds more than $name" }
    set leaf [pin_net $buffer A]
    set enable [pin_net $macro ce_in]
    set pin_box [[$macro findITerm clk] getBBox]
    set point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set scan_enable [nearest_scan_enable $point]

    odb::dbInst_destroy $buffer
    set gate [make_cell "$scope/u_clock_gate/u_cell" $gate_master \
        [list CLK $leaf ENA $enable SE $scan_enable GCLK $clock]]

    # The gate gets its wrapper's hierarchy, as synthesis builds it. A
    # cell left in the top module is not found by SPEF readers that walk
    # the hierarchy, which then drop the parasitics of its nets.
    set wrapper [$block findModInst $scope]
    if {$wrapper eq "NULL"} { flow_fail "no module instance $scope" }
    set module [odb::dbModule_create $block "clock_gate\$sort_slice.[string map {/ .} $scope].u_clock_gate"]
    odb::dbModInst_create [$wrapper getMaster] $module u_clock_gate
    $module addInst $gate

    lassign $point x y
    set window [list [expr {$x - $window_half}] [expr {$y - $window_half}] [expr {$x + $window_half}] [expr {$y + $window_half}]]
    occupy $window
    set conflicts [place_clear $gate $point $window [held_boxes $window]]
    lappend crossed {*}$conflicts
    lappend gates $gate
    puts [format "eco: %-34s gate at %s, clock %s, enable %s, scan enable %s, M2 crossed by %d nets" $name \
        [join [lmap v [$gate getLocation] {microns $v}] ,] [$leaf getName] [$enable getName] [$scan_enable getName] \
        [llength $conflicts]]
}

global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set removed {}
set current [instance_states]
dict for {name state} $current {
    if {![dict exists $released_states $name]} {
        lappend added $name
    } elseif {[lindex [dict get $released_states $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $released_states $name] ne $state} {
        lappend moved $name
    }
}
dict for {name state} $released_states {
    if {[dict exists $current $name] || [lindex $state 0] in $filler_masters} continue
    lappend removed $name
}
set added_insts [lmap name $added {$block findInst $name}]
if {[llength $moved]} { flow_fail "released cells moved: [join $moved {, }]" }

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# Every net with a new pin loses its wire and is routed again, and so
# does a released net whose M2 wire crosses a gate that no clear sites
# could take. No net here only loses pins.
set pins_now [net_pins]
set rerouted {}
set pruned {}
foreach net [lsort -unique $crossed] {
    dict set rerouted [$net getName] $net
    odb::dbWire_destroy [$net getWire]
}
dict for {name pins} $pins_now {
    if {[dict exists $released_pins $name]} {
        set gained 0
        foreach pin $pins {
            if {$pin ni [dict get $released_pins $name]} { set gained 1 }
        }
        if {!$gained} {
            if {[dict get $released_pins $name] ne $pins} { lappend pruned $name }
            continue
        }
    }
    set net [$block findNet $name]
    dict set rerouted $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route again: [join [lsort [dict keys $rerouted]] { }]"
puts "eco: [llength $pruned] nets keep their wire with fewer pins: [join [lsort $pruned] { }]"

tee -variable router_log [list global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt]

set dropped {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    if {[$net getWire] ne "NULL" || ![dict exists $released_shapes [$net getName]]} continue
    lappend dropped [$net getName]
    dict set rerouted [$net getName] $net
}
puts "eco: [llength $dropped] nets lost their wire in the incremental global route: [join [lsort $dropped] { }]"

set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} { flow_fail "$unguided nets have no guide after the incremental global route" }

# The changed nets are routed by release 1.1's route session, on this
# database as it stands. A pin with no access point (DRT-1231) takes its
# net into the route, and the route starts again.
set drc_file $build_dir/reports/eco_drc.rpt
set route_in $build_dir/eco_route_in.odb
set route_out $build_dir/reports/eco_route_wires.txt
set route_log $build_dir/logs/eco_route.log
set route_start [clock seconds]
set round_limit 4
set rounds 0
set stuck_nets {}
set openroad_bin [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
while 1 {
    incr rounds
    file delete -force $drc_file $route_out $route_in
    write_db $route_in
    set status [catch {exec env ECO_ROUTE_IN=$route_in ECO_ROUTE_OUT=$route_out ECO_ROUTE_DRC=$drc_file \
        $openroad_bin -no_init -exit -threads $flow(route_threads) \
        [file join [file dirname [file normalize [info script]]] route_changed.tcl] > $route_log 2>@1} message]
    set channel [open $route_log r]
    set detail_log [read $channel]
    close $channel
    if {!$status} break
    if {![regexp {Pin (\S+) does not have access point} $detail_log -> pin_name]} {
        puts [join [lrange [split $detail_log "\n"] end-30 end] "\n"]
        flow_fail "detailed route after the change, see $route_log: $message"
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
file delete -force $route_in
puts [join [lsearch -all -inline [split $detail_log "\n"] "eco route:*"] "\n"]

set replayed [replay_wires $route_out]
set unrouted {}
foreach name [dict keys $rerouted] {
    if {$name ni $replayed} { lappend unrouted $name }
}
set extra {}
foreach name $replayed {
    if {![dict exists $rerouted $name]} { lappend extra $name }
}
puts "eco: [llength $replayed] wires of the router replayed"
if {[llength $unrouted]} { flow_fail "nets to route left without a wire: [join $unrouted {, }]" }
if {[llength $extra]} { flow_fail "the router wired nets outside the change: [join $extra {, }]" }

tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
set antenna_nets 0
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

# Nets that the change left alone and whose wire changed
set eco_shapes [wire_shapes]
set kept_wires 0
set rewired {}
set removed_nets {}
dict for {name shapes} $released_shapes {
    if {[dict exists $rerouted $name]} continue
    if {[$block findNet $name] eq "NULL"} {
        lappend removed_nets $name
        continue
    }
    if {[dict exists $eco_shapes $name] && [dict get $eco_shapes $name] eq $shapes} {
        incr kept_wires
    } else {
        lappend rewired $name
    }
}

# Filler back, but where a gate lies
set kept_filler 0
set removed_filler_names {}
foreach entry $fillers {
    lassign $entry name master x y orient status
    set cell_master [[ord::get_db] findMaster $master]
    set box [odb::Rect]
    $box init $x $y [expr {$x + [$cell_master getWidth]}] [expr {$y + [$cell_master getHeight]}]
    set covered 0
    foreach inst $added_insts {
        set other [$inst getBBox]
        if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        set covered 1
        break
    }
    if {$covered} {
        lappend removed_filler_names $name
        continue
    }
    set filler [odb::dbInst_create $block $cell_master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus $status
    incr kept_filler
}
global_connect

# Written before the extraction below, which rewrites the wires
write_db $build_dir/5_eco.odb

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# No flip-flop changes, so release 1.1's chains stand
foreach report {scan_chains.order scan_chains.rpt} {
    file copy -force $release_dir/reports/$report $build_dir/reports/$report
}

# ------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco.spef
read_parasitics $build_dir/reports/eco.spef
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics $build_dir/reports/eco.spef
write_paths $build_dir/reports/eco_paths.rpt
set touched [touched_slacks $added]
set after_macros [macro_lines]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added]] -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $build_dir/reports/eco_touched_paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $added]] -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> $build_dir/reports/eco_touched_paths.rpt

# ------------------------------------------------------------------
# Report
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
set iterations [regexp -all {DRT-0195\] Start} $detail_log]

set channel [open $build_dir/reports/eco_change.rpt w]
puts $channel "# Cells added, removed and resized, and nets routed again"
foreach name [lsort $added] { puts $channel "added    $name [lindex [dict get $current $name] 0]" }
foreach name [lsort $removed] { puts $channel "removed  $name [lindex [dict get $released_states $name] 0]" }
foreach name [lsort $resized] { puts $channel "resized  $name" }
foreach name [lsort [dict keys $rerouted]] { puts $channel "rerouted $name" }
foreach name [lsort $removed_nets] { puts $channel "deleted  $name" }
foreach name [lsort $rewired] { puts $channel "changed  $name" }
foreach name [lsort $pruned] { puts $channel "pruned   $name" }
close $channel

set report [open $build_dir/reports/eco.rpt w]
puts $report "Release 1.1, extracted, flow constraints"
puts $report "  $before_size"
foreach line $before_slacks { puts $report "  $line" }
puts $report "  $before_limits"
foreach line $before_macros { puts $report "  $line" }
puts $report "Change"
puts $report [format "  cells added         %6d" [llength $added]]
puts $report [format "  cells removed       %6d  (and %d filler cells)" [llength $removed] [llength $removed_filler_names]]
puts $report [format "  cells resized       %6d" [llength $resized]]
puts $report [format "  cells moved         %6d" [llength $moved]]
puts $report [format "  nets routed again   %6d, of which stuck %d" [dict size $rerouted] [llength $stuck_nets]]
puts $report [format "  nets with fewer pins, wire kept %d" [llength $pruned]]
puts $report [format "  nets removed        %6d" [llength $removed_nets]]
puts $report [format "  other nets kept     %6d" $kept_wires]
puts $report [format "  other nets changed  %6d" [llength $rewired]]
puts $report [format "  filler kept         %6d" $kept_filler]
puts $report "Route"
puts $report [format "  drc markers         %6d" $count]
puts $report [format "  iterations          %6d in %d rounds" $iterations $rounds]
puts $report [format "  antenna nets        %6d" $antenna_nets]
puts $report [format "  detailed route      %6d s on %d threads" $route_seconds $flow(route_threads)]
puts $report "After the change, extracted, flow constraints"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
foreach line $after_macros { puts $report "  $line" }
puts $report "Paths through the added cells"
foreach line $touched { puts $report "  $line" }
puts $report [format "Stage %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build_dir/reports/eco.rpt]

if {$count > $flow(route_drc_limit)} { flow_fail "$count DRC markers after the change's detailed route" }
if {$antenna_nets} { flow_fail "$antenna_nets nets break the antenna rules after the change" }
foreach corner [dict keys $flow(corners)] {
    if {[sta::worst_slack -max -corner $corner] < $flow(eco_setup_margin)} { flow_fail "setup at $corner below the margin after the change" }
    if {[sta::worst_slack -min -corner $corner] < 0} { flow_fail "hold at $corner violated after the change" }
}
