# ------------------------------------------------------------------
# detail_route.tcl    Detailed route and its DRC count
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/5_grt.odb
if {![grt::have_routes]} { flow_fail "5_grt.odb holds no global route" }

# The router's result depends on its thread count, so the count is
# pinned here rather than taken from the command line.
set_thread_count $flow(route_threads)

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set drc_file $build_dir/reports/route_drc.rpt
file delete $drc_file
set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer)
tee -variable router_log [list detailed_route -output_drc $drc_file -verbose 1 \
    -droute_end_iter $flow(route_iterations)]

tee -variable antenna_log [list check_antennas -report_file $build_dir/reports/route_antennas.rpt]
set antenna_nets 0
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

write_db $build_dir/5_route.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# The router writes its DRC file only when markers remain
set markers {}
set count 0
if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    set type ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.+)$} $line -> type]} {
            incr count
        } elseif {$type ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
            dict incr markers "[string trim $type] on $layer"
            set type ""
        }
    }
    close $channel
}

# The log's last count must agree with the file
set logged [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $router_log] end]
if {$logged eq ""} { flow_fail "no violation count in the router's log" }
if {$logged != $count} { flow_fail "the router's log gives $logged violations, its DRC file $count" }

set iterations [regexp -all {DRT-0195\] Start} $router_log]
set wire_length ""
regexp {Total wire length = ([0-9.]+)} [lindex [regexp -all -inline {Total wire length = [0-9.]+} $router_log] end] -> wire_length
set vias ""
regexp {Total number of vias = ([0-9]+)} [lindex [regexp -all -inline {Total number of vias = [0-9]+} $router_log] end] -> vias

set report [open $build_dir/reports/route.rpt w]
puts $report [format "drc markers     %8d" $count]
dict for {kind number} $markers {
    puts $report [format "  %-36s %6d" $kind $number]
}
puts $report [format "iterations      %8d" $iterations]
puts $report [format "wire length     %8s um" $wire_length]
puts $report [format "vias            %8s" $vias]
puts $report [format "antenna nets    %8d" $antenna_nets]
puts $report [format "threads         %8d" $flow(route_threads)]
close $report
puts [exec cat $build_dir/reports/route.rpt]

if {$wire_length eq ""} { flow_fail "no wire length in the router's log" }
if {$count > $flow(route_drc_limit)} { flow_fail "$count DRC markers after detailed route" }
if {$antenna_nets} { flow_fail "$antenna_nets nets break the antenna rules" }
