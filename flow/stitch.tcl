# ------------------------------------------------------------------
# stitch.tcl    Scan chains stitched by placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set core_clock   clk
set core_chains  7
set apb_clock    pclk
set apb_chain    7

# ------------------------------------------------------------------
# Flip-flops by root clock
# ------------------------------------------------------------------

# Gated registers belong to the chain of their root clock
proc root_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set flops [dict create $core_clock {} $apb_clock {}]
set flop_by_name {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [root_clock $clock_net]}]
    if {![dict exists $flops $clock]} { flow_fail "$name is clocked from '$clock', not $core_clock or $apb_clock" }
    dict lappend flops $clock $name
    dict set flop_by_name $name $inst
}

# ------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing
# else, and must never end a chain. Each first stage is therefore
# stitched straight into its own second stage, and the pair is ordered
# as one unit. Some second stages carry the output's name (data_out),
# so the partner is found by tracing QN through inverters.
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^SDFH} $master] && $pin eq "D"} {
                    lappend found [$load getName]
                } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

set second_stage {}
set paired {}
dict for {name inst} $flop_by_name {
    if {![regexp {(^|/)stage1(\$[^/]*)?$} $name]} continue
    set partner [next_stage $inst]
    if {[llength $partner] != 1} { flow_fail "$name feeds [llength $partner] flip-flops, not one second stage" }
    dict set second_stage $name [lindex $partner 0]
    dict set paired [lindex $partner 0] 1
}

# ------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------

# Unit: x, y, flop names. Units keep the first stage's position.
proc make_units {names} {
    global flop_by_name second_stage paired
    set units {}
    foreach name $names {
        if {[dict exists $paired $name]} continue
        lassign [center [dict get $flop_by_name $name]] x y
        set members [list $name]
        if {[dict exists $second_stage $name]} { lappend members [dict get $second_stage $name] }
        lappend units [list $x $y $members]
    }
    return $units
}

proc unit_weight {unit} {
    return [llength [lindex $unit 2]]
}

# Splits units sorted along x into parts of near equal flop count
proc split_by_x {units parts} {
    set units [lsort -real -index 0 $units]
    set total 0
    foreach unit $units { incr total [unit_weight $unit] }
    set groups {}
    set group {}
    set count 0
    set part 1
    foreach unit $units {
        lappend group $unit
        incr count [unit_weight $unit]
        if {$part < $parts && $count >= round(double($part) * $total / $parts)} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}

proc path_length {units} {
    set length 0.0
    set previous ""
    foreach unit $units {
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $unit 0] - [lindex $previous 0]) \
                + abs([lindex $unit 1] - [lindex $previous 1])}]
        }
        set previous $unit
    }
    return $length
}

# Serpentine over horizontal strips, from the top down or from the
# bottom up. The strip height that gives the shortest path is kept.
set strip_heights {1.08 2.16 3.24 4.32 6.48}

proc serpentine {units direction} {
    global strip_heights
    if {![llength $units]} { return {} }
    set ys [lmap unit $units { lindex $unit 1 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set best {}
    set best_length -1
    foreach height $strip_heights {
        set keyed {}
        foreach unit $units {
            lassign $unit x y
            set strip [expr {int($direction eq "down" ? ($top - $y) / $height : ($y - $bottom) / $height)}]
            set along [expr {$strip % 2 ? -$x : $x}]
            lappend keyed [list $strip $along $unit]
        }
        # lsort is stable, so the strip sort keeps the order along x
        set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
        set ordered [lmap item $keyed { lindex $item 2 }]
        set length [path_length $ordered]
        if {$best_length < 0 || $length < $best_length} {
            set best $ordered
            set best_length $length
        }
    }
    return $best
}

# Each region is split in two halves along x. The chain runs down the
# west half and back up the east half, so both of its ends lie at the
# region's north side, near the scan pins.
proc region_order {units} {
    lassign [split_by_x $units 2] west east
    set ordered [concat [serpentine $west down] [serpentine $east up]]
    set names {}
    foreach unit $ordered { lappend names {*}[lindex $unit 2] }
    return $names
}

set chains {}
set regions [split_by_x [make_units [dict get $flops $core_clock]] $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [list $core_clock [region_order [lindex $regions $chain]]]
}
dict set chains $apb_chain [list $apb_clock [region_order [make_units [dict get $flops $apb_clock]]]]

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

set balance_limit 0.05
set lengths {}
set stitched 0
dict for {chain entry} $chains {
    set length [llength [lindex $entry 1]]
    if {!$length} { flow_fail "chain $chain is empty" }
    if {$chain != $apb_chain} { lappend lengths $length }
    incr stitched $length
}
if {$stitched != [dict size $flop_by_name]} {
    flow_fail "$stitched flip-flops in chains, [dict size $flop_by_name] in the design"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {double($longest - $shortest) / $shortest}]
if {$imbalance > $balance_limit} {
    flow_fail [format "core chains differ by %.1f%% (%d to %d)" [expr {100 * $imbalance}] $shortest $longest]
}

# ------------------------------------------------------------------
# Constant scan outputs
# ------------------------------------------------------------------

# Synthesis drives scan_out from a tie cell, possibly through a port
# buffer. Both are removed before the chain ends are connected.
set removed {}
dict for {chain entry} $chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { flow_fail "no port scan_out\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE} $master]} {
            $iterm disconnect
            continue
        }
        if {![regexp {^BUF} $master]} { flow_fail "scan_out\[$chain\] is driven by [$inst getName] ($master), not a constant" }
        set input [[$inst findITerm A] getNet]
        set tie ""
        foreach source [$input getITerms] {
            if {[$source isOutputSignal] && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} { set tie [$source getInst] }
        }
        if {$tie eq ""} { flow_fail "scan_out\[$chain\] is buffered from a live net [$input getName]" }
        lappend removed $master
        odb::dbInst_destroy $inst
    }
}

# Tie cells whose loads were all removed go as well
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    lappend removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# SDFH has QN alone, so every stage inverts. The last QN keeps its
# functional loads, so scan_out is driven through a buffer of its own,
# placed beside the last flip-flop to drive the wire to the pin.
set output_buffer BUFx4_ASAP7_75t_L
set buffer_master [$db findMaster $output_buffer]
if {$buffer_master eq "NULL"} { flow_fail "no $output_buffer" }

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_nets 0
set summary {}
dict for {chain entry} $chains {
    lassign $entry clock names
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { flow_fail "no port scan_in\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    if {[llength [$net getITerms]]} { flow_fail "scan_in\[$chain\] already has loads" }

    # The place stage buffers every data port, but the scan ports gain
    # their loads only here, so each scan_in gets its buffer beside its
    # pin now (run R6 left scan_in[7] driving a flip-flop directly).
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $net
    lassign [port_center "scan_in\[$chain\]"] pin_x pin_y
    set core [$block getCoreArea]
    set x [expr {min(max([dbu $pin_x], [$core xMin]), [$core xMax] - [[$input_buffer getMaster] getWidth])}]
    set y [expr {min(max([dbu $pin_y], [$core yMin]), [$core yMax] - [[$input_buffer getMaster] getHeight])}]
    $input_buffer setLocation $x $y
    $input_buffer setPlacementStatus PLACED

    set hops 0.0
    set longest_hop 0.0
    set previous [port_center "scan_in\[$chain\]"]
    set entry_hop -1
    foreach name $names {
        set inst [dict get $flop_by_name $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net

        set here [center $inst]
        set hop [distance $previous $here]
        if {$entry_hop < 0} { set entry_hop $hop } else {
            set hops [expr {$hops + $hop}]
            set longest_hop [expr {max($longest_hop, $hop)}]
        }
        set previous $here

        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[incr new_nets]"]
            $output connect $net
        }
    }

    set last [lindex $names end]
    if {[dict exists $second_stage $last]} { flow_fail "chain $chain ends on the first stage $last" }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set location [[dict get $flop_by_name $last] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set exit_hop [distance $previous [port_center "scan_out\[$chain\]"]]

    lappend summary [list $chain $clock [llength $names] [lindex $names 0] $last \
        $hops $longest_hop $entry_hop $exit_hop]
}
global_connect

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s %10s %10s %9s %9s  %-s  %-s" \
    chain clock length hops_um longest_um in_um out_um first last]
set total_hops 0.0
foreach row $summary {
    lassign $row chain clock length first last hops longest entry exit
    puts $report [format "%-6d %-5s %7d %10.1f %10.1f %9.1f %9.1f  %s  %s" \
        $chain $clock $length $hops $longest $entry $exit $first $last]
    set total_hops [expr {$total_hops + $hops}]
}
puts $report [format "%-44s %8d" "flip-flops stitched" $stitched]
puts $report [format "%-44s %8.1f um" "hops between flip-flops" $total_hops]
puts $report [format "%-44s %8.1f %%" "core chain imbalance" [expr {100 * $imbalance}]]
puts $report [format "%-44s %8s" "cells removed" [llength $removed]]
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

# Full order, one flip-flop a line, for the shift simulation
set order [open $build_dir/reports/scan_chains.order w]
dict for {chain entry} $chains {
    set position 0
    foreach name [lindex $entry 1] {
        puts $order "$chain [incr position] $name"
    }
}
close $order

write_db $build_dir/3_stitch.odb
write_verilog $build_dir/3_stitch.v
