# ------------------------------------------------------------------
# slvt_share.tcl    Share of SLVT instances in a netlist or database
# ------------------------------------------------------------------
#
# SLVT_INPUT=FILE.v|FILE.odb openroad -no_init -exit scripts/slvt_share.tcl

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set path [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : ""}]
if {$path eq "" || ![file exists $path]} {
    puts "FAIL slvt: no netlist or database '$path'"
    exit 1
}

# Cell names, one per instance
set cells {}
if {[file extension $path] eq ".odb"} {
    read_db $path
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [[$inst getMaster] getName]
    }
} else {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> cell]} { lappend cells $cell }
    }
    close $channel
}

# Taps, fill and decap are left out of the count
set count(L) 0
set count(R) 0
set count(SL) 0
foreach cell $cells {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr count($flavour)
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {!$total} {
    puts "FAIL slvt: no standard cell in $path"
    exit 1
}

foreach flavour {L R SL} {
    puts [format "%-4s %8d  %5.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set share [expr {double($count(SL)) / $total}]
set verdict [expr {$share > $flow(slvt_limit) ? "FAIL" : "PASS"}]
puts [format "%s slvt: %.1f%% of %d instances, limit %.0f%%" $verdict [expr {100 * $share}] $total [expr {100 * $flow(slvt_limit)}]]
exit [expr {$verdict eq "FAIL"}]
