# ------------------------------------------------------------------
# handoff_check.tcl    Ports of the hand-off views against the layout
# ------------------------------------------------------------------
#
# HANDOFF_DIR=handoff HANDOFF_LAYOUT=final.odb openroad -no_init -exit scripts/handoff_check.tcl
#
# HANDOFF_LEF names an abstract to check in place of the hand-off one.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {HANDOFF_DIR HANDOFF_LAYOUT} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set layout_path [file normalize $::env(HANDOFF_LAYOUT)]
set abstract_path $handoff_dir/sort_slice.lef
if {[info exists ::env(HANDOFF_LEF)]} { set abstract_path [file normalize $::env(HANDOFF_LEF)] }
set netlist_path $handoff_dir/sort_slice.v
set models {}
foreach lib_corner {SS TT FF} {
    dict set models $lib_corner $handoff_dir/sort_slice_[string tolower $lib_corner].lib
}
set constraints {}
foreach mode {func shift} {
    dict set constraints $mode $handoff_dir/sort_slice_$mode.sdc
}
foreach path [list $abstract_path $netlist_path $layout_path {*}[dict values $models] {*}[dict values $constraints]] {
    if {![file exists $path]} { flow_fail "no $path" }
}

# ------------------------------------------------------------------
# Views as the top reads them
# ------------------------------------------------------------------

read_lefs
read_slow_libs
read_lef $abstract_path
set abstract [[ord::get_db] findMaster sort_slice]
if {$abstract eq "NULL"} { flow_fail "$abstract_path has no macro sort_slice" }

dict for {lib_corner path} $models {
    read_liberty $path
    set library [sta::find_liberty sort_slice_[string tolower $lib_corner]]
    if {$library eq "NULL"} { flow_fail "$path holds no library sort_slice_[string tolower $lib_corner]" }
    set model_cell($lib_corner) [$library find_liberty_cell sort_slice]
    if {$model_cell($lib_corner) eq "NULL"} { flow_fail "$path holds no cell sort_slice" }
}

read_verilog $netlist_path
link_design sort_slice
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Layout that the views were written from
# ------------------------------------------------------------------

set layout [odb::dbDatabase_create]
odb::read_db $layout $layout_path
set layout_block [[$layout getChip] getBlock]

# Outline of the L, one entry a side: x or y, its coordinate, its span
# and its name. The notch lies at the north-east corner.
set points [[$layout_block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
}
set die [$layout_block getDieArea]
set sides {}
foreach first $corners second [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
        set name [expr {$x0 == [$die xMin] ? "west" : $x0 == [$die xMax] ? "east" : "notch west"}]
        lappend sides [list x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $name]
    } elseif {$y0 == $y1 && $x0 != $x1} {
        set name [expr {$y0 == [$die yMin] ? "south" : $y0 == [$die yMax] ? "north" : "notch south"}]
        lappend sides [list y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $name]
    }
}

# Sides of the outline that the shapes lie on, with their layers
proc edge_of {boxes} {
    global sides
    set found {}
    foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        foreach side $sides {
            lassign $side axis at low high name
            if {$axis eq "x" && ($x0 == $at || $x1 == $at) && $y0 >= $low && $y1 <= $high} {
                lappend found "$name $layer"
            } elseif {$axis eq "y" && ($y0 == $at || $y1 == $at) && $x0 >= $low && $x1 <= $high} {
                lappend found "$name $layer"
            }
        }
    }
    return [lsort -unique $found]
}

set placed {}
foreach bterm [$layout_block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set placed [$bterm getName] [edge_of $boxes]
}

# The abstract's origin must be the die's
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / [[$layout getTech] getDbUnitsPerMicron]}]
if {[$abstract getWidth] != round([$die xMax] * $scale) || [$abstract getHeight] != round([$die yMax] * $scale)} {
    flow_fail "the abstract is [microns [$abstract getWidth]] by [microns [$abstract getHeight]] um, the die is not"
}

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

set failures 0
proc fail {port message} {
    global failures
    incr failures
    puts [format "FAIL %s  %s" $port $message]
}

set directions {INPUT input OUTPUT output INOUT bidirect}
set ports 0
set tally {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set direction [dict get $directions [$bterm getIoType]]
    incr ports

    set mterm [$abstract findMTerm $port]
    if {$mterm eq "NULL"} {
        fail $port "missing from the abstract"
    } else {
        if {[dict get $directions [$mterm getIoType]] ne $direction} {
            fail $port "is [string tolower [$mterm getIoType]] in the abstract and $direction in the netlist"
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [expr {round([$box xMin] / $scale)}]
                set y0 [expr {round([$box yMin] / $scale)}]
                set x1 [expr {round([$box xMax] / $scale)}]
                set y1 [expr {round([$box yMax] / $scale)}]
                lappend boxes [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1]
            }
        }
        set expected [expr {[dict exists $placed $port] ? [dict get $placed $port] : {}}]
        set found [edge_of $boxes]
        foreach side $found { dict incr tally $side }
        if {![llength $expected]} {
            fail $port "is not on the outline of the layout"
        } elseif {$found ne $expected} {
            set found [expr {[llength $found] ? [join $found {, }] : "off the outline"}]
            fail $port "abstract pin on $found, layout pin on [join $expected {, }]"
        }
    }

    foreach lib_corner [dict keys $models] {
        set model_port [$model_cell($lib_corner) find_liberty_port $port]
        if {$model_port eq "NULL"} {
            fail $port "missing from the $lib_corner model"
        } elseif {[sta::liberty_port_direction $model_port] ne $direction} {
            fail $port "is [sta::liberty_port_direction $model_port] in the $lib_corner model and $direction in the netlist"
        }
    }
}

# Each mode's constraints on the final netlist
dict for {mode path} $constraints {
    if {[catch {read_sdc -mode $mode $path} message]} { fail [file tail $path] "does not read: $message" }
}

# Signal pins of the abstract and the layout that the netlist lacks
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { fail [$mterm getName] "is in the abstract but not in the netlist" }
}
foreach bterm [$layout_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$block findBTerm [$bterm getName]] eq "NULL"} { fail [$bterm getName] "is in the layout but not in the netlist" }
}

# Supply pins and obstructions of the abstract
foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$abstract findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} { fail $supply "has no $type pin in the abstract" }
}
set blocked {}
foreach box [$abstract getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
for {set level 1} {$level <= 9} {incr level} {
    if {![dict exists $blocked M$level]} { fail M$level "has no obstruction in the abstract" }
}

if {!$ports} { flow_fail "the netlist has no ports" }
dict for {side count} $tally { puts [format "abstract pins on the %-15s %4d" $side $count] }
puts "handoff check: $ports ports against [file tail $abstract_path], the [join [dict keys $models] {, }] models and the [join [dict keys $constraints] { and }] SDC, $failures failed"
exit [expr {$failures ? 1 : 0}]
