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
# Clock tree
# ------------------------------------------------------------------

# With two corners loaded, the tree builder finds no master for the
# dummy loads that it picks (CTS-0118), so the tree is balanced by
# buffers alone.
repair_clock_inverters
clock_tree_synthesis -dont_use_dummy_load -buf_list $flow(clock_buffers) -root_buf $flow(clock_root_buffer) \
    -sink_clustering_enable -sink_clustering_size $flow(cluster_size) \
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

# Each macro goes on its nearest leaf net of the register tree, so it
# is clocked like the registers around it.
set macro_leaves {}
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
    $pin connect $best
    lappend macro_leaves [[$pin getInst] getName] [$best getName] [microns $best_distance]
}

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only
# now. The loads are set again, so the estimate is redone after them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc

# Placement was repaired with scan_en and test_mode held constant, so
# their nets still drive every scan flip-flop and clock gate unbuffered.
# Free, they would start from slews of tens of nanoseconds.
tee -variable design_log [list repair_design -verbose]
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
puts $report "Macro clock pins, arrival at SS"
foreach {name net distance} $macro_leaves {
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    puts $report [format "  %-34s %7.1f ps  on %-30s %6.1f um away" $name [sta::time_sta_ui $arrival] $net $distance]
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
