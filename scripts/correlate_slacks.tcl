# ------------------------------------------------------------------
# correlate_slacks.tcl    Setup slack of every endpoint at SS, func mode
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {CHECK_DB CHECK_OUT CHECK_STAGE} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set database [file normalize $::env(CHECK_DB)]
set out_path [file normalize $::env(CHECK_OUT)]
set stage $::env(CHECK_STAGE)
if {$stage ni {place cts grt routed}} { flow_fail "CHECK_STAGE is place, cts, grt or routed, not $stage" }
file mkdir [file dirname $out_path]
file delete $out_path

read_db $database
read_slow_libs
set sdc $project_dir/constraints/sort_slice_func.sdc

# ------------------------------------------------------------------
# Wire RC as the stage saw it
# ------------------------------------------------------------------

# CHECK_RC names a layer RC file that replaces the flow's own
proc stage_rc {stage} {
    global flow
    if {[info exists ::env(CHECK_RC)] && $::env(CHECK_RC) ne ""} {
        if {![file exists $::env(CHECK_RC)]} { flow_fail "no layer RC file $::env(CHECK_RC)" }
        source $::env(CHECK_RC)
        set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) \
            -clock $flow(min_clock_layer)-$flow(max_signal_layer)
    } else {
        set_flow_rc
    }
    if {$stage eq "cts"} { set_wire_rc -clock -layer $flow(clock_wire_layer) }
}

proc read_parasitics {} {
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
        flow_fail "CHECK_SPEF names no extracted SPEF"
    }
    read_spef $::env(CHECK_SPEF)
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# Clocks are ideal at placement. From the tree on, port delays count
# from the mean register arrival, so the constraints are read again
# once parasitics exist, as the stages do.
switch $stage {
    place {
        read_sdc $sdc
        stage_rc $stage
        estimate_parasitics -placement
    }
    cts {
        stage_rc $stage
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_sdc $sdc
        estimate_parasitics -placement
    }
    grt {
        if {![grt::have_routes]} { flow_fail "$database holds no global route" }
        stage_rc $stage
        estimate_parasitics -global_routing
        set ::clock_tree_built 1
        read_sdc $sdc
        estimate_parasitics -global_routing
    }
    routed {
        read_parasitics
        set ::clock_tree_built 1
        read_sdc $sdc
        read_parasitics
    }
}

# ------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------

set table [open $out_path.part w]
puts $table "# database $database"
puts $table "# stage $stage"
puts $table [format "# wns %.1f ps" [sta::worst_slack -max]]
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts $table [format "%.2f %s" $slack [get_full_name $pin]]
    incr count
}
close $table
if {!$count} { flow_fail "no constrained endpoint in $database" }
file rename -force $out_path.part $out_path
puts [format "%s: %d endpoints, wns %.1f ps" $stage $count [sta::worst_slack -max]]
