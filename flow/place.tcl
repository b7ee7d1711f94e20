# ------------------------------------------------------------------
# place.tcl    Timing-driven global placement and its reports
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/2_3_scan.odb
read_slow_libs
source $platform_dir/dont_use.tcl
read_sdc $project_dir/constraints/sort_slice_func.sdc
set_flow_rc

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The I/O pins are fixed by the floorplan, so the placer skips its own
# pin pass. Routability mode inflates cells in crowded bins, which
# matters at the mouths of the macro channels.
tee -variable placer_log [list global_placement -skip_io -timing_driven -routability_driven \
    -density $flow(place_density) -pad_left 1 -pad_right 1]
# The last row of the placer's table holds the final overflow
set density_overflow [lindex [regexp -all -inline -line {^\s*[0-9]+\s*\|\s*([0-9.]+)\s*\|} $placer_log] end]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every data port gets its own buffer beside its pin. buffer_ports skips
# the clocks, which the tree's root buffers serve, and the inputs under
# case analysis, which are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
set block [ord::get_db_block]
foreach name {scan_en test_mode} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    insert_buffer -net $name -buffer_cell $flow(port_buffer) -buffer_name ${name}_port_buffer \
        -location [list [microns [$box xMin]] [expr {[microns [$box yMin]] - 1.0}]]
}

# ------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------

# Yosys leaves long nets of fanout ten or so unbuffered, and their slews
# of up to 380 ps dominate the placed timing. The wires are buffered and
# the cells legalized here, so the placed slack is read on the netlist
# that the later stages start from.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb
write_image $build_dir/images/place.png

# ------------------------------------------------------------------
# Timing at SS, functional mode
# ------------------------------------------------------------------

estimate_parasitics -placement

set report [open $build_dir/reports/place.rpt w]
puts $report [format "wns      %10.1f ps" [sta::worst_slack -max]]
puts $report [format "tns      %10.1f ps" [sta::total_negative_slack -max]]
puts $report [format "whs      %10.1f ps, slow corner, ideal clocks" [sta::worst_slack -min]]
puts $report [format "placer overflow %s" $density_overflow]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.rpt

# ------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------

# A global route on the unlegalized placement, run after the database
# is written and kept only for its overflow and congestion map. The
# clock, reset and scan enable nets are not buffered yet and would be
# routed as single trees of thousands of pins, so nets above the
# fanout limit are left out, and the router stops after a few rounds.
set_global_routing_layer_adjustment $flow(min_signal_layer)-$flow(max_signal_layer) 0.25
tee -variable router_log [list global_route -allow_congestion -verbose \
    -skip_large_fanout_nets $flow(estimate_fanout) -congestion_iterations $flow(estimate_rounds) \
    -congestion_report_file $build_dir/reports/place_congestion.rpt]
if {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $router_log -> horizontal vertical total]} {
    close $report
    flow_fail "no overflow figures in the global route report"
}
puts $report [format "route overflow %d (%d horizontal, %d vertical)" $total $horizontal $vertical]
close $report
puts [exec cat $build_dir/reports/place.rpt]
