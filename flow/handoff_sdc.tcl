# ------------------------------------------------------------------
# handoff_sdc.tcl    Self-contained SDC of one sign-off mode
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

if {![info exists ::env(HANDOFF_MODE)]} { flow_fail "HANDOFF_MODE is not set" }
set mode $::env(HANDOFF_MODE)
set source_sdc $project_dir/constraints/sort_slice_$mode.sdc
set handoff_dir $build_dir/handoff
foreach path [list $source_sdc $build_dir/final.odb $build_dir/final.spef] {
    if {![file exists $path]} { flow_fail "no $path" }
}
file mkdir $handoff_dir

# ------------------------------------------------------------------
# Design at the sign-off corners
# ------------------------------------------------------------------

# The port budgets are placed against a register near the mean clock
# arrival. With all three corners loaded, one register is chosen that
# lies near the mean at each of them. Sign-off chooses one at each
# corner on its own, so its reference pins can differ from these.
set flow(corners) {slow SS typical TT fast FF}
read_corner_libs
read_db $build_dir/final.odb
foreach corner [dict keys $flow(corners)] {
    read_spef -corner $corner $build_dir/final.spef
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $source_sdc

foreach clock {clk pclk} {
    foreach corner [dict keys $flow(corners)] {
        puts [format "%-4s mean arrival at %-7s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "reference register of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
}

set output $handoff_dir/sort_slice_$mode.sdc
write_sdc -no_timestamp $output

# The written file must stand alone
set channel [open $output r]
set written [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $written] || [string match */opt/signoff* $written]} {
    flow_fail "$output still sources another file"
}
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
    if {![regexp -line "^$command\\s" $written]} { flow_fail "$output has no $command" }
}
puts "$mode: [llength [split $written \n]] lines written"
