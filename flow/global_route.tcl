# ------------------------------------------------------------------
# global_route.tcl    Global route, repair on routed wires, antennas
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/4_cts.odb
read_corner_libs
source $platform_dir/dont_use.tcl
set_flow_rc

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The router finds the clock nets through the timer, to keep them on
# their own layers, so the clocks are defined before it runs.
read_sdc $project_dir/constraints/sort_slice_flow.sdc

set_global_routing_layer_adjustment $flow(min_signal_layer)-$flow(max_signal_layer) $flow(route_adjustment)
tee -variable router_log [list global_route -verbose \
    -congestion_report_file $build_dir/reports/grt_congestion.rpt]
set route_overflow [route_overflow $router_log]

# Port delays count from the mean register arrival, so the constraints
# are read again once the routed parasitics exist, and the estimate is
# redone after their loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
estimate_parasitics -global_routing

set routed_slacks [slack_lines]
set routed_limits [limit_line]
write_paths $build_dir/reports/grt_routed_paths.rpt

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------

set needed [expr {[sta::worst_slack -max -corner slow] < $flow(grt_setup_margin)
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]

set repair_log ""
set repaired_overflow {}
if {$needed} {
    set before [master_counts]
    tee -variable design_log [list repair_design -slew_margin $flow(slew_margin) -cap_margin $flow(cap_margin) -verbose]
    # Hold repair on the routed parasitics stalled for over ten minutes
    # in one iteration, after the setup pass, in every run on this block
    # (-max_iterations does not bound it). Hold is repaired at the clock
    # tree only, and the routed hold is reported.
    tee -variable repair_log [list repair_timing -setup -setup_margin $flow(grt_setup_margin) \
        -max_buffer_percent $flow(buffer_limit) -verbose]
    detailed_placement

    # Repair runs on the first route's parasitics, outside an
    # incremental route, and the whole block is routed again (about two
    # minutes here).
    tee -variable router_log [list global_route -verbose \
        -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt]
    set repaired_overflow [route_overflow $router_log]
    estimate_parasitics -global_routing
    set after [master_counts]
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas -iterations $flow(antenna_rounds)
check_placement -verbose
tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/grt_antennas.rpt]
set antenna_nets 0
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

estimate_parasitics -global_routing
write_db $build_dir/5_grt.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_paths $build_dir/reports/grt_paths.rpt
write_clocks $build_dir/reports/grt_clocks.rpt

set report [open $build_dir/reports/grt.rpt w]
lassign $route_overflow total horizontal vertical
puts $report [format "route overflow %d (%d horizontal, %d vertical)" $total $horizontal $vertical]
puts $report "Routed, before repair"
foreach line $routed_slacks { puts $report "  $line" }
puts $report "  $routed_limits"
if {$needed} {
    puts $report "Repair"
    dict for {master count} $after {
        set was [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
        if {$count != $was} { puts $report [format "  %-28s %+6d" $master [expr {$count - $was}]] }
    }
    lassign $repaired_overflow total horizontal vertical
    puts $report [format "  route overflow %d (%d horizontal, %d vertical)" $total $horizontal $vertical]
} else {
    puts $report "Repair not needed"
}
puts $report "Final"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
puts $report [format "  antenna nets %d" $antenna_nets]
puts $report [format "  setup margin %d ps, hold margin %d ps (hold not repaired here)" \
    $flow(grt_setup_margin) $flow(grt_hold_margin)]
close $report
puts [exec cat $build_dir/reports/grt.rpt]

if {$total} { flow_fail "global route overflow $total" }
