# ------------------------------------------------------------------
# handoff_model.tcl    Liberty timing model at one corner
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

if {![info exists ::env(HANDOFF_CORNER)]} { flow_fail "HANDOFF_CORNER is not set" }
set lib_corner $::env(HANDOFF_CORNER)
set source_sdc $project_dir/constraints/sort_slice_func.sdc
set handoff_dir $build_dir/handoff
foreach path [list $source_sdc $build_dir/final.odb $build_dir/final.spef] {
    if {![file exists $path]} { flow_fail "no $path" }
}
file mkdir $handoff_dir $build_dir/handoff_work

# ------------------------------------------------------------------
# Design at this corner alone
# ------------------------------------------------------------------

# With several corners loaded, the fast model took the slow corner's
# clock-to-output, so each corner is written in a session of its own.
set corner [string tolower $lib_corner]
set flow(corners) [list $corner $lib_corner]
read_corner_libs
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ------------------------------------------------------------------
# Functional constraints without the port environment
# ------------------------------------------------------------------

# set_driving_cell and set_load are dropped. The driving cell would be
# counted into every arc of the model, clock port included, and the
# top supplies its own drivers and loads.
set channel [open $source_sdc r]
set kept {}
set dropped 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $channel
if {!$dropped} { flow_fail "no set_driving_cell or set_load found in $source_sdc" }
set model_sdc $build_dir/handoff_work/sort_slice_func_model_$lib_corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc

foreach clock {clk pclk} {
    puts [format "%-4s mean arrival %6.1f ps" $clock [mean_clock_arrival $clock]]
}
puts [format "setup wns %.1f ps  hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set library sort_slice_$corner
set output $handoff_dir/$library.lib
write_timing_model -library_name $library -cell_name sort_slice $output

# The SRAM note goes into the library's comment attribute
set note "Sort slice at $lib_corner, routed and extracted, functional mode.\
Every figure that depends on an SRAM macro is an estimate, because the\
kit gives the macros a typical view only."
set channel [open $output r]
set model [read $channel]
close $channel
if {![regsub {comment\s*:\s*"[^"]*";} $model "comment : \"$note\";" model]} {
    flow_fail "no comment attribute in $output"
}
set channel [open $output w]
puts -nonewline $channel $model
close $channel

set arcs [regexp -all {timing_type\s*:\s*(setup|hold|rising_edge|falling_edge)} $model]
if {!$arcs} { flow_fail "$output holds no port timing" }
puts "$library: $arcs timing arcs"
