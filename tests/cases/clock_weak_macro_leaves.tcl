# ------------------------------------------------------------------
# clock_weak_macro_leaves.tcl    SRAM clock pins on undersized leaf buffers
# ------------------------------------------------------------------
#
# Fails: clk

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The buffer that drives each SRAM clock pin takes the smallest master
# of the same pins. The wires stay as they were, and so does their SPEF.
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        if {[$driver getName] in $swapped} continue
        if {![$driver swapMaster $weak]} {
            puts "ERROR: [$driver getName] does not take BUFx2_ASAP7_75t_L"
            exit 1
        }
        lappend swapped [$driver getName]
    }
}
if {![llength $swapped]} {
    puts "ERROR: no buffer drives an SRAM clock pin"
    exit 1
}
puts "[llength $swapped] leaf buffers now BUFx2_ASAP7_75t_L"
write_db $::env(CASE_OUTPUT)
