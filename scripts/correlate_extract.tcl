# ------------------------------------------------------------------
# correlate_extract.tcl    OpenRCX extraction and routed wire per net
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {CHECK_DB CHECK_OUT} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set database [file normalize $::env(CHECK_DB)]
set out_dir [file normalize $::env(CHECK_OUT)]
file mkdir $out_dir
file delete $out_dir/extracted.spef $out_dir/nets.csv

read_db $database
read_slow_libs
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The same rules and corner as the final stage. The database is not
# given the flow's layer RC first: OpenRCX takes the via resistance
# from the cut layers, which set_layer_rc would overwrite.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/extracted.spef

# ------------------------------------------------------------------
# Wire per net
# ------------------------------------------------------------------

set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getNumber] [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getName] ne "V0"} {
        lappend cuts [$layer getNumber] [$layer getName] [$layer getResistance]
    }
}

set table [open $out_dir/nets.csv.part w]
puts $table "# database $database"
puts $table [format "# units resistance %g capacitance %g" [sta::unit_scale resistance] [sta::unit_scale capacitance]]
puts -nonewline $table "# via_ohm"
foreach {number name resistance} $cuts { puts -nonewline $table " $name $resistance" }
puts $table ""
puts $table "net,type,resistance_ohm,via_ohm,capacitance_ff,[join [dict values $routing] ,]"

set nets 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set lengths [drt::route_layer_lengths $wire]
    set via_ohm 0.0
    foreach {number name resistance} $cuts {
        set via_ohm [expr {$via_ohm + [lindex $lengths $number] * $resistance}]
    }
    set row [list [$net getName] [string tolower [$net getSigType]] \
        [format %.4f [$net getTotalResistance]] [format %.4f $via_ohm] \
        [format %.6f [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]]
    foreach {number name} $routing { lappend row [format %.3f [microns [lindex $lengths $number]]] }
    puts $table [join $row ,]
}
close $table

if {!$routed} { flow_fail "$database holds no routed signal wire" }
file rename -force $out_dir/nets.csv.part $out_dir/nets.csv
puts [format "extracted %d of %d signal and clock nets from %s" $routed $nets $database]
