# ------------------------------------------------------------------
# chain_trace.tcl    Scan chain order traced in a database
# ------------------------------------------------------------------
#
# Trial script of run E4 (eco_e4.rst, section 5); neither the flow, the
# checks nor the tests use it. It reads TRIAL_DB and follows each chain
# from its buffered scan input (net scan_in_buffered_N) through the
# scan inputs (SI) and inverted outputs (QN) of its flip-flops, and
# through any buffer or delay cell between them, to the chain's scan_out
# buffer, backwards from that buffer, where every net has one driver.
# It writes "chain position flip-flop" lines, the form of the
# flow's order file, to TRIAL_OUT, and stops on a net without a single
# driver or a driver that is neither a flip-flop's QN nor a buffer.

foreach name {TRIAL_DB TRIAL_OUT TRIAL_CHAINS} {
    if {![info exists ::env($name)]} { puts "ERROR: $name is not set"; exit 1 }
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
for {set chain 0} {$chain < $::env(TRIAL_CHAINS)} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} { puts "ERROR: no scan_out_buffer_$chain"; exit 1 }
    set net [[$buffer findITerm A] getNet]
    set order {}
    set steps 0
    while {[$net getName] ne "scan_in_buffered_$chain"} {
        if {[incr steps] > 100000} { puts "ERROR: chain $chain does not end"; exit 1 }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} {
            puts "ERROR: chain $chain at net [$net getName]: [llength $drivers] drivers"
            exit 1
        }
        set iterm [lindex $drivers 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "QN"} {
            lappend order [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } elseif {$pin eq "Y" && [regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            puts "ERROR: chain $chain at net [$net getName]: driven by $master $pin"
            exit 1
        }
        if {$net eq "NULL"} { puts "ERROR: chain $chain ends unconnected at [$inst getName]"; exit 1 }
    }
    set position 0
    foreach name [lreverse $order] { puts $out "$chain [incr position] $name" }
    puts "chain $chain: $position flip-flops"
}
close $out
