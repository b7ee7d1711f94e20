# ------------------------------------------------------------------
# floorplan_rotated_macro.tcl    Turns one bank to R180 on a copy
# ------------------------------------------------------------------
#
# CASE_INPUT=3_place.odb CASE_OUTPUT=copy.odb openroad -no_init -exit THIS
#
# R180 keeps the macro's outline but puts its pins on the east edge
# upside down, which the floorplan check must refuse.
#
# Fails: orientation

read_db $::env(CASE_INPUT)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![string match u_gather/* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set turned 1
    break
}
if {!$turned} {
    puts "no gather bank to turn"
    exit 1
}
write_db $::env(CASE_OUTPUT)
