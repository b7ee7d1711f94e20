# ------------------------------------------------------------------
# route_changed.tcl    Detailed route of the ECO's changed nets
# ------------------------------------------------------------------
#
# Run by eco/report_status.tcl on the database that it writes after
# the netlist change and the incremental global route (ECO_ROUTE_IN), in
# two OpenROAD sessions of their own. The first holds every net that
# keeps its wire: its shapes stand in as special wires, which the router
# takes as fixed, and its wire and guides go, since the router rejects
# guides on a special net (DRT-0218). Held shapes near the changed nets'
# guides are also drawn as obstructions, since the router checks no
# corner spacing against a special net's shapes. It writes the held
# block as DEF and the changed nets' guides. The second reads the DEF and the
# guides, routes the nets that have no wire, and writes their wires as
# wire-encoder steps to ECO_ROUTE_OUT, which the ECO script replays into
# its own database. Neither session's database is kept.
#
# The route runs apart from the ECO's session because there, with the
# held wires detached and kept, the router's update of the database
# stopped on signal 11 after it had converged (run E2, sixth attempt);
# a route of held nets on a database read from the .odb is known to
# crash so, and one read from DEF is not.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {ECO_ROUTE_IN ECO_ROUTE_OUT ECO_ROUTE_DRC} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set_thread_count $flow(route_threads)
set route_def [file rootname $::env(ECO_ROUTE_OUT)].def
set route_guides [file rootname $::env(ECO_ROUTE_OUT)].guide
set second [info exists ::env(ECO_ROUTE_DEF)]
if {$second} {
    read_lefs
    read_def $route_def
    read_guides $route_guides
} else {
    read_db $::env(ECO_ROUTE_IN)
}
set block [ord::get_db_block]

# Patch offsets of a wire, in order: the rectangle opcode (14) holds the
# first and three operands follow. The decoder gives no offsets.
proc wire_patches {wire} {
    set patches {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        incr index 3
    }
    return $patches
}

# The shapes of a wire as special boxes of its net
proc hold_shapes {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    set last_ext 0
    set patches [wire_patches $wire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set ext [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            if {$last ne ""} {
                lassign $last x0 y0
                set half [expr {$width / 2}]
                if {$y0 == $y} {
                    set low [expr {min($x0, $x)}]
                    set high [expr {max($x0, $x)}]
                    set low_ext [expr {$x0 < $x ? $last_ext : $ext}]
                    set high_ext [expr {$x0 < $x ? $ext : $last_ext}]
                    odb::dbSBox_create $swire $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
                        [expr {$high + $high_ext}] [expr {$y + $half}] NONE
                } elseif {$x0 == $x} {
                    set low [expr {min($y0, $y)}]
                    set high [expr {max($y0, $y)}]
                    set low_ext [expr {$y0 < $y ? $last_ext : $ext}]
                    set high_ext [expr {$y0 < $y ? $ext : $last_ext}]
                    odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
                        [expr {$x + $half}] [expr {$high + $high_ext}] NONE
                } else {
                    flow_fail "[$net getName] has a diagonal segment"
                }
            }
            set last [list $x $y]
            set last_ext $ext
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            odb::dbSBox_create $swire $via {*}$last NONE
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            set width [$layer getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            if {![llength $patches]} { flow_fail "[$net getName]: more patches decoded than stored" }
            lassign [lindex $patches 0] dx1 dy1 dx2 dy2
            set patches [lrange $patches 1 end]
            lassign $last x y
            odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            flow_fail "[$net getName] has a wire opcode ($opcode) that the hold does not read"
        }
    }
}

# The router checks no corner spacing between its wires and a special
# net's shapes (run E3: seven Corner Spacing markers that sign-off found
# and the route did not), but it does against an obstruction. Each held
# shape that lies within a bin of a changed net's guides is therefore
# also drawn as an obstruction on its layer, which the router keeps
# clear of by every rule. An obstruction is written into the DEF of this
# session only, never into the ECO's database.
set keep_bin 1000
proc bin_range {low high} {
    global keep_bin
    return [list [expr {$low / $keep_bin - 1}] [expr {$high / $keep_bin + 1}]]
}
proc in_zone {zone x0 y0 x1 y1} {
    lassign [bin_range $x0 $x1] bx0 bx1
    lassign [bin_range $y0 $y1] by0 by1
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
        for {set by $by0} {$by <= $by1} {incr by} {
            if {[dict exists $zone $bx,$by]} { return 1 }
        }
    }
    return 0
}
# Obstructions for the shapes of a held net's special wires in the zone
proc keep_out {net zone} {
    set block [ord::get_db_block]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] vx vy
                set shapes {}
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend shapes [list $layer [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                        [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                }
            } else {
                set shapes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {![in_zone $zone $x0 $y0 $x1 $y1]} continue
                odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                incr count
            }
        }
    }
    return $count
}

# Held nets, in the first session
if {!$second} {
set held 0
set to_route {}
set hold_start [clock seconds]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} { lappend to_route $net }
}
set zone {}
foreach net $to_route {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lassign [bin_range [$box xMin] [$box xMax]] bx0 bx1
        lassign [bin_range [$box yMin] [$box yMax]] by0 by1
        for {set bx $bx0} {$bx <= $bx1} {incr bx} {
            for {set by $by0} {$by <= $by1} {incr by} { dict set zone $bx,$by 1 }
        }
    }
}
set kept_out 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    hold_shapes $net $wire
    odb::dbWire_destroy $wire
    $net setSpecial
    $net clearGuides
    incr kept_out [keep_out $net $zone]
    incr held
}
puts "eco route: $held nets held in [expr {[clock seconds] - $hold_start}] s, [llength $to_route] nets without a wire"
puts "eco route: [dict size $zone] bins of 1 um round the changed nets' guides, $kept_out held shapes drawn as obstructions there"
write_guides $route_guides
write_def $route_def
set status [catch {exec env ECO_ROUTE_DEF=1 [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -exit -threads $flow(route_threads) \
    [file normalize [info script]] >@stdout 2>@stderr} message]
if {$status} { flow_fail "route session: $message" }
exit 0
}

set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend to_route $net }
}
puts "eco route: [llength $to_route] nets without a wire in the DEF"

set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer)
set route_start [clock seconds]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $flow(route_iterations)
puts "eco route: detailed route [expr {[clock seconds] - $route_start}] s"

# The routed wires as encoder steps, one line each
set channel [open $::env(ECO_ROUTE_OUT) w]
set written 0
foreach net $to_route {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr written
    puts $channel [list net [$net getName]]
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            puts $channel [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            puts $channel [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            puts $channel [list techvia [[$decoder getTechVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            puts $channel [list via [[$decoder getVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            puts $channel [list rect {*}[lindex $patches 0]]
            set patches [lrange $patches 1 end]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
            puts $channel [list bterm [[$decoder getBTerm] getName]]
        } else {
            flow_fail "[$net getName]: the router's wire has an opcode ($opcode) that is not written"
        }
    }
    puts $channel end
}
close $channel

# Held nets must keep no wire of the router's
set stray 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getWire] ne "NULL"} { incr stray }
}
puts "eco route: $written routed wires written, $stray held nets wired by the router"
if {$stray} { flow_fail "the router wired $stray held nets" }
