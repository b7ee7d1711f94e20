# ------------------------------------------------------------------
# leaf_swap.tcl    Clock window and slacks after a flavour swap
# ------------------------------------------------------------------
#
# Trial script for release 1.2. Times the routed block on its extracted
# SPEF in one corner (CORNER=slow or fast), derates removed for the
# window as the clock check does and kept for the slacks, before and
# after SWAP_INSTANCE takes SWAP_MASTER. The wires stay, since the
# flavours share their footprint and pins.
#   CORNER=fast SWAP_INSTANCE=clkbuf_4_14__f_clk_regs SWAP_MASTER=BUFx16f_ASAP7_75t_R
#   CHECK_DB=final.odb CHECK_SPEF=extracted.spef FLOW_BUILD=... PLATFORM_DIR=...
#   openroad -no_init -exit runs/trials/leaf_swap.tcl

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
read_db [file normalize $::env(CHECK_DB)]
set corner $::env(CORNER)
set flow(corners) [dict create $corner [dict get $flow(corners) $corner]]
read_corner_libs
read_spef -corner $corner $::env(CHECK_SPEF)
set ::clock_tree_built 1

proc window {} {
    global corner
    tee -quiet -variable text [list report_clock_latency -clocks clk -scenes $corner -digits 2]
    set block [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} "$text\n\n"] 1]
    regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $block -> low high
    regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $block -> skew
    set sinks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+network latency\s+(\S+)\s*$} $block]
    return "window $low $high skew $skew earliest [lindex $sinks 2] latest [lindex $sinks end]"
}

proc slacks {} {
    global corner project_dir
    set line ""
    foreach mode {func shift} {
        read_sdc $project_dir/constraints/sort_slice_$mode.sdc
        append line [format " %s setup %7.2f hold %7.2f" $mode \
            [sta::time_sta_ui [sta::worst_slack -max -corner $corner]] \
            [sta::time_sta_ui [sta::worst_slack -min -corner $corner]]]
    }
    return $line
}

proc measure {label} {
    global project_dir
    read_sdc $project_dir/constraints/sort_slice_func.sdc
    unset_timing_derate
    puts "$label [window]"
    puts "$label[slacks]"
}

measure before
set inst [[ord::get_db_block] findInst $::env(SWAP_INSTANCE)]
set master [[ord::get_db] findMaster $::env(SWAP_MASTER)]
if {$inst eq "NULL" || $master eq "NULL"} { flow_fail "no $::env(SWAP_INSTANCE) or $::env(SWAP_MASTER)" }
$inst swapMaster $master
measure after
