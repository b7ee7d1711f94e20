# ------------------------------------------------------------------
# floorplan_cut_chain.tcl    Cuts scan chain 2 on a copy
# ------------------------------------------------------------------
#
# CASE_INPUT=3_stitch.odb CASE_OUTPUT=copy.odb openroad -no_init -exit THIS
#
# Fails: chains

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set bterm [$block findBTerm "scan_out\[2\]"]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "no scan_out\[2\] to cut"
    exit 1
}

# The middle flip-flop of the chain loses its scan input
set at [$bterm getNet]
set flops {}
while {1} {
    set driver ""
    foreach iterm [$at getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set at [[$inst findITerm SI] getNet]
    } else {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set at [$input getNet]
    }
    if {$at eq "NULL"} break
}
if {[llength $flops] < 3} {
    puts "chain 2 has [llength $flops] flip-flops"
    exit 1
}
set middle [lindex $flops [expr {[llength $flops] / 2}]]
[$middle findITerm SI] disconnect
[$middle findITerm SI] connect [odb::dbNet_create $block scan_cut_net]
write_db $::env(CASE_OUTPUT)
