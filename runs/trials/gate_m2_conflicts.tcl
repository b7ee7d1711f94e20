# ------------------------------------------------------------------
# gate_m2_conflicts.tcl    Released M2 wires near each clock gate
# ------------------------------------------------------------------
#
# Trial script of run W2 (power_w4.rst, section 3). Lists, for each
# clock gate of an ECO database, the released nets whose M2 shapes come
# within 0.018 um across or 0.09 um along of the gate's M2 shapes.
#   CHECK_DB=5_eco.odb FLOW_BUILD=... PLATFORM_DIR=...
#   openroad -no_init -exit runs/trials/gate_m2_conflicts.tcl

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
read_db [file normalize $::env(CHECK_DB)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc release_procs {path names} {
    set channel [open $path r]; set text [read $channel]; close $channel
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^proc (\S+) } $command -> name] && $name in $names} { uplevel #0 $command }
        set command ""
    }
}
release_procs [file join $project_dir eco route_changed.tcl] {wire_patches}

# Shapes of a cell on a layer, in the block's coordinates
proc cell_boxes {inst layer_name} {
    set master [$inst getMaster]
    lassign [$inst getLocation] ox oy
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    set items [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend items {*}[$mpin getGeometry] }
    }
    foreach box $items {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
        lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
    return $boxes
}

# Segments and via pads of a wire on a layer
proc wire_boxes {wire layer_name} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set layer ""; set width 0; set last ""; set last_ext 0
    set patches [wire_patches $wire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]; set width [$layer getWidth]; set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} { lassign [$decoder getPoint] x y; set ext [expr {$width / 2}] } else { lassign [$decoder getPoint_ext] x y ext }
            if {$last ne "" && [$layer getName] eq $layer_name} {
                lassign $last x0 y0
                set half [expr {$width / 2}]
                lappend boxes [list [expr {min($x0,$x) - max($ext,$last_ext)}] [expr {min($y0,$y) - $half}] [expr {max($x0,$x) + max($ext,$last_ext)}] [expr {max($y0,$y) + $half}]]
            }
            set last [list $x $y]; set last_ext $ext
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $last x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            set width [$layer getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [lindex $patches 0] dx1 dy1 dx2 dy2
            set patches [lrange $patches 1 end]
            if {[$layer getName] eq $layer_name} { lassign $last x y; lappend boxes [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] }
        }
    }
    return $boxes
}

set gates {}
foreach inst [$block getInsts] { if {[string match *u_clock_gate/u_cell [$inst getName]]} { lappend gates $inst } }
set bx [dbu 0.09]; set by [dbu 0.018]
set total {}
foreach gate $gates {
    set shapes [cell_boxes $gate M2]
    set gb [$gate getBBox]
    set hits {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        foreach guide [$net getGuides] {
            set b [$guide getBox]
            if {[$b xMax] < [$gb xMin] - $bx || [$b xMin] > [$gb xMax] + $bx || [$b yMax] < [$gb yMin] - $by || [$b yMin] > [$gb yMax] + $by} continue
            set near 1; break
        }
        if {!$near} continue
        set own 0
        foreach it [$net getITerms] { if {[$it getInst] eq $gate} { set own 1 } }
        if {$own} continue
        foreach w [wire_boxes $wire M2] {
            lassign $w x0 y0 x1 y1
            set hit 0
            foreach s $shapes {
                lassign $s a0 b0 a1 b1
                if {$x1 > $a0 - $bx && $x0 < $a1 + $bx && $y1 > $b0 - $by && $y0 < $b1 + $by} { set hit 1; break }
            }
            if {$hit} { lappend hits [$net getName]; break }
        }
    }
    puts "[$gate getName] M2 shapes [llength $shapes]: [llength $hits] nets: $hits"
    lappend total {*}$hits
}
puts "distinct [llength [lsort -unique $total]]"
