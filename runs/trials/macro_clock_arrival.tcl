# ------------------------------------------------------------------
# macro_clock_arrival.tcl    Clock arrival at each SRAM macro's clock
# pin and at the tree points above it, at both analysis corners
# ------------------------------------------------------------------
#
# Trial script for the release 1.2 change plan. Times the routed block
# on its extracted SPEF as the clock check does (derates removed) and
# prints, for each macro, the rising arrival at its clock pin and at
# each buffer input on the path up to the clk port, with the fanout of
# each net on the way. One corner a run (CORNER=slow or fast), since
# pin properties give the worst over the loaded corners.
#   CORNER=slow CHECK_DB=final.odb CHECK_SPEF=extracted.spef FLOW_BUILD=... PLATFORM_DIR=...
#   openroad -no_init -exit runs/trials/macro_clock_arrival.tcl

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
read_db [file normalize $::env(CHECK_DB)]
set flow(corners) [dict create $::env(CORNER) [dict get $flow(corners) $::env(CORNER)]]
read_corner_libs
foreach corner [dict keys $flow(corners)] {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_func.sdc
unset_timing_derate

# Rising arrival of a clock pin at a corner: early (min) and late (max)
proc pin_arrival {pin corner} {
    set p [get_pins $pin]
    return [format "%6.1f %6.1f" [get_property $p arrival_min_rise] [get_property $p arrival_max_rise]]
}

set corners [dict keys $flow(corners)]
puts "corners: $corners"
foreach inst [lsort [get_cells -hierarchical *u_macro]] {
    set name [get_full_name $inst]
    set pin "$name/clk"
    set line "MACRO $name"
    foreach corner $corners {
        append line "  $corner [pin_arrival $pin $corner]"
    }
    puts $line
    # Walk up the tree
    set here [get_pins $pin]
    for {set level 0} {$level < 20} {incr level} {
        set net [get_nets -of_objects $here]
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} { puts "    port [get_full_name [get_ports -of_objects $net]]"; break }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        set line [format "    %-48s %-22s fanout %4d" [get_full_name $net] $master $fanout]
        foreach corner $corners {
            append line "  $corner [pin_arrival [get_full_name $input] $corner]"
        }
        puts $line
        set here $input
    }
}
