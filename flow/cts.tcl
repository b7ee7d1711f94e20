# ------------------------------------------------------------------
# cts.tcl    Clock tree, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/3_stitch.odb
read_corner_libs
source $platform_dir/dont_use.tcl
read_sdc $project_dir/constraints/sort_slice_flow.sdc
set_flow_rc
set_wire_rc -clock -layer $flow(clock_wire_layer)
set block [ord::get_db_block]
set start_counts [master_counts]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder puts every macro on a macro tree of its own, which
# clocks the SRAMs well apart from the registers that drive their
# inputs. The clock pins are taken off the net while the tree is built
# and hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { flow_fail "macro [$inst getName] has no clock net" }
    lappend macro_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The RTL instantiates the smallest gate. Driving the wire to its
# branch's first buffer, it gave 119.5 ps of slew at the payload
# loader's input branch (run R6), over the clock pins' limit, and a
# branch delay that moved with the route. Every gate takes the drive of
# the clock gate cell named in the settings, in the same flavour.
set gate_master [[ord::get_db] findMaster $flow(clock_gate_cell)]
if {$gate_master eq "NULL"} { flow_fail "no master $flow(clock_gate_cell)" }
set resized_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICG} $master] || $master eq $flow(clock_gate_cell)} continue
    if {![$inst swapMaster $gate_master]} { flow_fail "[$inst getName] cannot take $flow(clock_gate_cell)" }
    incr resized_gates
}
detailed_placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# With two corners loaded, the tree builder finds no master for the
# dummy loads that it picks (CTS-0118), so the tree is balanced by
# buffers alone.
repair_clock_inverters
clock_tree_synthesis -dont_use_dummy_load -buf_list $flow(clock_buffers) -root_buf $flow(clock_root_buffer) \
    -delay_buffer_derate $flow(tree_delay_derate) -sink_clustering_enable -sink_clustering_size $flow(cluster_size) \
    -sink_clustering_max_diameter $flow(cluster_diameter) -repair_clock_nets

# Nets below a clock root, through buffers and inverters only, that
# drive register clock pins. Clock gates end the walk, so that a macro never lands on a gated
# branch.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^SDFH} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getAvgXY] }
    }
    return {}
}

# ------------------------------------------------------------------
# Wide leaves split in two
# ------------------------------------------------------------------

# The builder's clusters keep to their diameter as it measures it, yet
# the payload loader's leaves spread their 20 registers over a bounding
# box of up to 71 um (half-perimeter) along the bank row. Routed, one
# such leaf gave 81.9 ps of clock slew at TT against 60 ps, and six more
# lay within 5 ps of the limit (run R7). Every leaf whose registers span
# more than the cluster diameter is cut in two by two-means clustering,
# and each part again while it spans more, so that a few outlying
# registers form a part of their own rather than stretch a half (a cut
# at the median left halves of 63 um, trial C5). The first part keeps
# the leaf's buffer, every other part gets a buffer of the same master
# driven from the same net, and each buffer stands at the centre of its
# part. All sit at the same depth, so the branch keeps its delay.
proc sink_span {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Two-means on the pins' locations, seeded with the two pins farthest
# apart along the longer side of their box
proc two_means {sinks} {
    set points {}
    foreach sink $sinks { lappend points [lrange [$sink getAvgXY] 1 2] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set centres [list [lindex $points [lindex $order 0]] [lindex $points [lindex $order end]]]
    set groups {}
    for {set round 0} {$round < 20} {incr round} {
        set next [list {} {}]
        foreach sink $sinks point $points {
            lassign $point x y
            set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset next $side [concat [lindex $next $side] [list $sink]]
        }
        if {$next eq $groups} break
        set groups $next
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            # Degenerate: cut at the median along the longer side
            set half [expr {[llength $order] / 2}]
            return [list [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $i}] \
                [lmap i [lrange $order $half end] {lindex $sinks $i}]]
        }
        set centres {}
        foreach group $groups {
            set x 0
            set y 0
            foreach sink $group {
                lassign [$sink getAvgXY] found sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        }
    }
    return $groups
}

proc split_parts {sinks span_limit} {
    if {[llength $sinks] < 2 || [sink_span $sinks] <= $span_limit} { return [list $sinks] }
    set parts {}
    foreach group [two_means $sinks] { lappend parts {*}[split_parts $group $span_limit] }
    return $parts
}

proc split_wide_leaves {} {
    global flow
    set block [ord::get_db_block]
    set span_limit [dbu $flow(cluster_diameter)]
    set wide {}
    foreach net [$block getNets] {
        set driver ""
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other || [llength $sinks] < $flow(leaf_split_sinks)} continue
        if {[lsearch -exact [concat $flow(clock_buffers) $flow(clock_root_buffer)] \
                [[[$driver getInst] getMaster] getName]] < 0} continue
        if {[sink_span $sinks] > $span_limit} { lappend wide [list $net $driver $sinks] }
    }
    set split {}
    set index 0
    foreach entry $wide {
        lassign $entry net driver sinks
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        if {$parent eq "NULL"} { flow_fail "leaf buffer [$buffer getName] has no input net" }
        set parts [split_parts $sinks $span_limit]
        set spans {}
        set first 1
        foreach part $parts {
            if {$first} {
                set inst $buffer
                set first 0
            } else {
                set inst [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$index"]
                set part_net [odb::dbNet_create $block "clknet_split_$index"]
                $part_net setSigType CLOCK
                [$inst findITerm A] connect $parent
                [$inst findITerm Y] connect $part_net
                foreach sink $part {
                    $sink disconnect
                    $sink connect $part_net
                }
                incr index
            }
            set x 0
            set y 0
            foreach sink $part {
                lassign [$sink getAvgXY] found sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            set count [llength $part]
            set master [$inst getMaster]
            $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend spans [format "%d/%.1f" $count [microns [sink_span $part]]]
        }
        lappend split [$net getName] [llength $sinks] [microns [sink_span $sinks]] $spans
    }
    return $split
}
set split_leaves [split_wide_leaves]
detailed_placement

# Each macro gets a leaf buffer of its own beside its clock pin, driven
# from the net above its nearest register leaf, so it is clocked like
# the registers around it. Hung on the leaf net itself, the run buffers'
# SRAMs lay 40 to 46 um from the leaf's driver and were clocked up to
# 90 ps after its registers (run T2), and that wire's estimate before
# routing was the one most off at the merge leaves' fill paths (run K1).
set macro_leaves {}
set macro_buffers 0
foreach {pin root_name} $macro_pins {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { flow_fail "clock net $root_name is gone after the tree" }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        set location [driver_location $net]
        if {![llength $location]} continue
        lassign $location ok x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_fail "no register leaf below $root_name for [[$pin getInst] getName]" }
    set parent ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
    }
    if {$parent eq "" || $parent eq "NULL"} { flow_fail "leaf [$best getName] has no buffer driving it" }
    $pin connect $parent
    insert_buffer -net [$parent getName] -load_pins [list [[$pin getInst] getName]/clk] \
        -buffer_cell [lindex $flow(clock_buffers) 0] -location [list [microns $pin_x] [microns $pin_y]] \
        -buffer_name macro_clock_$macro_buffers -net_name macro_clock_net_$macro_buffers
    incr macro_buffers
    lappend macro_leaves [[$pin getInst] getName] [$parent getName] [microns $best_distance]
}
detailed_placement

# ------------------------------------------------------------------
# Gated branches against the free tree
# ------------------------------------------------------------------

# The builder balances the clock gates as macros and builds each gated
# branch below its gate, so gated and free registers arrive up to 100 ps
# apart (run T1). Branches are brought to one target arrival at SS with
# delay buffers: in front of the clock pin of each gate whose registers
# arrive early, and at the root of the free registers' tree when the
# latest branches arrive well after it. Nothing can make a branch
# earlier, so the target is the latest branch less a tolerance.
proc branch_registers {net} {
    set registers {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [[$iterm getInst] getName]
            }
        }
    }
    return $registers
}

proc register_arrivals {registers} {
    set arrivals {}
    foreach name $registers {
        set vertex [lindex [[get_pins $name/CLK] vertices] 0]
        lappend arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
    }
    return $arrivals
}

proc mean_arrival {registers} {
    set arrivals [register_arrivals $registers]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc median_arrival {registers} {
    set arrivals [lsort -real [register_arrivals $registers]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc retime {} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Delay buffers in a chain in front of one load pin, or in front of
# every load of a net when no pin is given
proc insert_delays {net pin count location} {
    global flow delay_buffers
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set options [list -buffer_cell $flow(clock_delay_buffer) -location $location \
            -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers]
        if {$pin ne ""} {
            insert_buffer -net [[$pin getNet] getName] -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] {*}$options
        } else {
            insert_buffer -net [$net getName] {*}$options
        }
        incr delay_buffers
    }
}

# Two passes: a nominal step per buffer first, then the measured one
proc balance_gates {target} {
    global gates step delayed
    set block [ord::get_db_block]
    foreach pass {1 2} {
        set before {}
        foreach {name registers} $gates {
            set inst [$block findInst $name]
            set lag [expr {$target - [mean_arrival $registers]}]
            dict set before $name $lag
            set count [expr {$pass == 1 ? int(floor($lag / $step)) : int(floor($lag / $step + 0.5))}]
            if {$count <= 0} continue
            set pin [$inst findITerm CLK]
            lassign [$pin getAvgXY] found x y
            insert_delays "" $pin $count [list [microns $x] [microns $y]]
            dict incr delayed $name $count
            dict set added $name $count
        }
        retime
        if {$pass == 1 && [info exists added]} {
            set shifted 0.0
            set buffers 0
            dict for {name count} $added {
                set lag [expr {$target - [mean_arrival [dict get $gates $name]]}]
                set shifted [expr {$shifted + [dict get $before $name] - $lag}]
                incr buffers $count
            }
            set step [expr {$shifted / $buffers}]
        }
        unset -nocomplain added
    }
}

proc gate_lags {target} {
    global gates
    set lags {}
    foreach {name registers} $gates {
        lappend lags [expr {$target - [mean_arrival $registers]}]
    }
    return $lags
}

estimate_parasitics -placement
set free_root [$block findNet clk]
set free_registers [branch_registers $free_root]
set gates {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set registers [branch_registers $output]
    if {[llength $registers]} { lappend gates [$inst getName] $registers }
}
sta::worst_slack -max
set step $flow(clock_delay_step)
set delay_buffers 0
set delayed {}
set free_median [median_arrival $free_registers]
set lags_before [gate_lags $free_median]

# Free registers' tree delayed towards the latest branches
set latest [expr {$free_median - [tcl::mathfunc::min {*}$lags_before]}]
set free_shift [expr {$latest - $flow(clock_branch_tolerance) - $free_median}]
set free_delays 0
if {$free_shift > 0} {
    set free_delays [expr {int(floor($free_shift / $step + 0.5))}]
    set clk_regs [$block findNet clk_regs]
    if {$clk_regs eq "NULL"} { flow_fail "no clk_regs net below the clock root" }
    lassign [driver_location $clk_regs] found x y
    insert_delays $clk_regs "" $free_delays [list [microns $x] [microns $y]]
    retime
}
set target [median_arrival $free_registers]
balance_gates $target
set lags_after [gate_lags $target]
set free_median_after $target

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only
# now. The loads are set again, so the estimate is redone after them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

# Chains were stitched by placement, so neighbours often sit on branches
# whose clocks differ by up to 180 ps, and hold repair then buffered
# most scan connections (10,412 buffers in run R2). Each chain keeps its
# flip-flops but now visits them leaf by leaf, from the latest clock to
# the earliest, so that no scan connection runs to a later clock by
# more than the spread between neighbouring leaves. Among the next few
# leaves by arrival, the nearest is taken, to keep the wires short.
set leaf_window 4

proc chain_order {chain} {
    set block [ord::get_db_block]
    set net [$block findNet "scan_in_buffered_$chain"]
    if {$net eq "NULL"} { flow_fail "no scan_in_buffered_$chain net after the port buffer" }
    set names {}
    while 1 {
        set next ""
        set ends 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] eq "scan_out_buffer_$chain"} { incr ends }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$next ne ""} { flow_fail "net [$net getName] drives two scan inputs" }
                set next $inst
            }
        }
        if {$next eq ""} {
            if {!$ends} { flow_fail "chain $chain breaks at net [$net getName]" }
            return $names
        }
        lappend names [$next getName]
        if {[llength $names] > 100000} { flow_fail "chain $chain loops" }
        set net [[$next findITerm QN] getNet]
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reordered {}
set leaf_moves {}
# Clock arrivals are read from the timer, which must be up to date
sta::worst_slack -max
foreach chain {0 1 2 3 4 5 6 7} {
    set clock [expr {$chain == 7 ? "pclk" : "clk"}]
    set names [chain_order $chain]

    # Units of one flip-flop, or a synchronizer's two stages in order
    set units {}
    for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        if {[regexp {(^|/)stage1(\$[^/]*)?$} $name]} {
            set partner [lindex $names [incr index]]
            if {$partner eq ""} { flow_fail "chain $chain ends on the first stage $name" }
            lappend units [list $name $partner]
        } else {
            lappend units [list $name]
        }
    }

    # Leaves with their units, latest arrival first
    set leaves {}
    foreach unit $units {
        set inst [$block findInst [lindex $unit 0]]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $unit
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set inst [$block findInst [lindex $members 0 0]]
        set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
        set x 0
        set y 0
        foreach unit $members {
            lassign [inst_center [$block findInst [lindex $unit 0]]] unit_x unit_y
            incr x $unit_x
            incr y $unit_y
        }
        set count [llength $members]
        lappend ranked [list $leaf [sta::time_sta_ui $arrival] [expr {$x / $count}] [expr {$y / $count}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # Nearest of the next leaves, then nearest unit inside the leaf
    set order {}
    set box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    while {[llength $ranked]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < min($leaf_window, [llength $ranked])} {incr index} {
            lassign [lindex $ranked $index] leaf arrival x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set leaf [lindex $ranked $best 0]
        set ranked [lreplace $ranked $best $best]
        set members [dict get $leaves $leaf]
        while {[llength $members]} {
            set pick 0
            set pick_distance -1
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [inst_center [$block findInst [lindex $members $index 0]]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$pick_distance < 0 || $distance < $pick_distance} {
                    set pick $index
                    set pick_distance $distance
                }
            }
            set unit [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order {*}$unit
            set here [inst_center [$block findInst [lindex $unit end]]]
        }
    }
    if {[lsort $order] ne [lsort $names]} { flow_fail "chain $chain lost flip-flops in the new order" }

    # Scan inputs onto the new predecessors, scan_out onto the new last
    set previous [$block findNet "scan_in_buffered_$chain"]
    foreach name $order {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    set location [[$block findInst [lindex $order end]] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    dict set reordered $chain [list $clock $order]
    lappend leaf_moves $chain [dict size $leaves]
}
detailed_placement

# The chain report and order file of the stitch, rewritten for the
# shift simulation
proc scan_hops {order} {
    set block [ord::get_db_block]
    set hops 0.0
    set longest 0.0
    set previous ""
    foreach name $order {
        set here [inst_center [$block findInst $name]]
        if {$previous ne ""} {
            set hop [microns [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]]
            set hops [expr {$hops + $hop}]
            set longest [expr {max($longest, $hop)}]
        }
        set previous $here
    }
    return [list $hops $longest]
}
set chain_report [open $build_dir/reports/scan_chains.rpt w]
puts $chain_report [format "%-6s %-5s %7s %10s %10s %9s %9s  %-s  %-s" \
    chain clock length hops_um longest_um in_um out_um first last]
set order_file [open $build_dir/reports/scan_chains.order w]
set total_hops 0.0
dict for {chain entry} $reordered {
    lassign $entry clock order
    lassign [scan_hops $order] hops longest
    set total_hops [expr {$total_hops + $hops}]
    puts $chain_report [format "%-6d %-5s %7d %10.1f %10.1f %9s %9s  %s  %s" \
        $chain $clock [llength $order] $hops $longest - - [lindex $order 0] [lindex $order end]]
    set position 0
    foreach name $order { puts $order_file "$chain [incr position] $name" }
}
puts $chain_report [format "%-44s %8.1f um" "hops between flip-flops" $total_hops]
puts $chain_report [format "%-44s %8s" "leaves per chain" [join [lmap {chain count} $leaf_moves {set count}] " "]]
close $chain_report
close $order_file
puts [exec cat $build_dir/reports/scan_chains.rpt]
estimate_parasitics -placement

# Placement was repaired with scan_en and test_mode held constant, so
# their nets still drive every scan flip-flop and clock gate unbuffered.
# Free, they would start from slews of tens of nanoseconds.
tee -variable design_log [list repair_design -slew_margin $flow(slew_margin) -cap_margin $flow(cap_margin) -verbose]
detailed_placement
estimate_parasitics -placement

set tree_counts [master_counts]
set tree_slacks [slack_lines]
set tree_limits [limit_line]
puts [join [concat $tree_slacks [list $tree_limits]] "\n"]
set tree_size [size_line]
write_paths $build_dir/reports/cts_tree_paths.rpt

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

tee -variable repair_log [list repair_timing -setup_margin $flow(cts_setup_margin) \
    -hold_margin $flow(cts_hold_margin) -max_buffer_percent $flow(buffer_limit) -repair_tns 100 -verbose]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_cts.odb
write_image $build_dir/images/cts.png

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_paths $build_dir/reports/cts_paths.rpt
write_clocks $build_dir/reports/cts_clocks.rpt

set report [open $build_dir/reports/cts.rpt w]
puts $report "Clock tree"
puts $report [format "  %-28s %6d clock gates resized" $flow(clock_gate_cell) $resized_gates]
puts $report [format "  %-28s %6d leaves over %.0f um split" "wide leaves" [expr {[llength $split_leaves] / 4}] $flow(cluster_diameter)]
foreach {net sinks span parts} $split_leaves {
    puts $report [format "    %-60s %3d registers over %5.1f um, parts (registers/um) %s" $net $sinks $span $parts]
}
set final_counts [master_counts]
foreach master [lsort [dict keys $final_counts]] {
    if {[lsearch -exact [concat $flow(clock_buffers) $flow(clock_root_buffer)] $master] < 0} continue
    set before [expr {[dict exists $start_counts $master] ? [dict get $start_counts $master] : 0}]
    set after [expr {[dict exists $tree_counts $master] ? [dict get $tree_counts $master] : 0}]
    puts $report [format "  %-28s %6d added by the tree" $master [expr {$after - $before}]]
}
foreach clock {clk pclk} {
    foreach corner [dict keys $flow(corners)] {
        puts $report [format "  %-5s %-5s mean register arrival %7.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $report "Gated branches against the free registers' median arrival at SS"
puts $report [format "  %-28s %7.1f ps before, %7.1f ps after" "free registers' median" $free_median $free_median_after]
puts $report [format "  %-28s %7.1f to %6.1f ps before" "gate branch lag" [tcl::mathfunc::min {*}$lags_before] [tcl::mathfunc::max {*}$lags_before]]
puts $report [format "  %-28s %7.1f to %6.1f ps after" "gate branch lag" [tcl::mathfunc::min {*}$lags_after] [tcl::mathfunc::max {*}$lags_after]]
puts $report [format "  %-28s %7d at the free tree's root" "delay buffers" $free_delays]
puts $report [format "  %-28s %7d on %d of %d gates, %.1f ps each" "delay buffers" [expr {$delay_buffers - $free_delays}] \
    [dict size $delayed] [expr {[llength $gates] / 2}] $step]
puts $report "Macro clock pins, arrival at SS"
foreach {name net distance} $macro_leaves {
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    puts $report [format "  %-34s %7.1f ps  below %-30s leaf %5.1f um away" $name [sta::time_sta_ui $arrival] $net $distance]
}
puts $report "After the tree"
puts $report "  $tree_size"
foreach line $tree_slacks { puts $report "  $line" }
puts $report "  $tree_limits"
puts $report "After repair"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
puts $report "Repair"
set added 0
dict for {master count} $final_counts {
    set before [expr {[dict exists $tree_counts $master] ? [dict get $tree_counts $master] : 0}]
    if {$count > $before} {
        puts $report [format "  %-28s %+6d" $master [expr {$count - $before}]]
        incr added [expr {$count - $before}]
    }
}
foreach line [split $repair_log "\n"] {
    if {[regexp {RSZ-00(46|47|59|60|62|64)|[Ii]nserted [0-9]+|[Rr]esized [0-9]+} $line]} {
        puts $report "  [string trim $line]"
    }
}
puts $report [format "  setup margin %d ps, hold margin %d ps" $flow(cts_setup_margin) $flow(cts_hold_margin)]
close $report
puts [exec cat $build_dir/reports/cts.rpt]
