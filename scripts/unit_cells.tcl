# ------------------------------------------------------------------
# unit_cells.tcl    Placed cell boxes by unit, for the unit picture
# ------------------------------------------------------------------
#
# UNIT_DB=placed.odb UNIT_CSV=out.csv openroad -no_init -exit scripts/unit_cells.tcl

read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(UNIT_CSV) w]

# Outline
set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / double($scale)}],[expr {[$die yMax] / double($scale)}]"
# Cells by unit: the gather's own units one level down
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set parts [split [$inst getName] /]
    set unit [lindex $parts 0]
    if {$unit eq "u_gather" && [llength $parts] > 2} { set unit [lindex $parts 1] }
    if {[$master isBlock]} { set unit macro }
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $unit \
        [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out [format "pin,%.3f,%.3f,%.3f,%.3f" \
            [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
            [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
    }
}
close $out
