# ------------------------------------------------------------------
# reset_gates.tcl    Release 1.3 ECO of the stream handshakes
# ------------------------------------------------------------------

# Release 1.2's script stays as it ran. Its steps before and after the
# gate step are run here from its text, and the step below takes the
# place of its gates.
set eco_script [file join [file dirname [file normalize [info script]]] macro_gates.tcl]
set channel [open $eco_script r]
set eco_text [read $channel]
close $channel
set rule "# ------------------------------------------------------------------"
set gates_at [string first "\n$rule\n# Gates\n$rule\n" $eco_text]
set change_at [string first "\n$rule\n# Change\n$rule\n" $eco_text]
if {$gates_at < 0 || $change_at < $gates_at} {
    puts stderr "Error: $eco_script has no Gates section before its Change section"
    exit 1
}
set eco_after [string range $eco_text $change_at end]
if {[string first "Release 1.1, extracted" $eco_after] < 0} {
    puts stderr "Error: $eco_script has no report title of the released block"
    exit 1
}
set eco_after [string map {"Release 1.1, extracted" "Release 1.2, extracted"} $eco_after]

eval [string range $eco_text 0 $gates_at]

# ------------------------------------------------------------------
# Handshake gates
# ------------------------------------------------------------------

# Each handshake register has only QN. Its loads move to a new net, the
# OR of QN and the core reset, so the port and every use inside read the
# register low in reset. The next flip-flop of its scan chain stays on
# QN, so the chains are those of release 1.2.
set gate_master OR2x2_ASAP7_75t_L
set handshakes {
    u_run_buffer/run_ready
    u_gather/u_payload_loader/load_ready
    u_tie_resolver/suffix_rsp_ready
    u_tie_resolver/suffix_req_valid
    u_gather/u_output/gather_valid
}

# The core reset and its buffered copies, all of the same polarity
set reset_nets [copies [net core_reset]]
set reset_pins {}
foreach reset_net $reset_nets {
    foreach iterm [$reset_net getITerms] {
        lappend reset_pins [list $reset_net {*}[center [$iterm getInst]]]
    }
}

proc nearest_reset {point} {
    global reset_pins
    set best ""
    set best_distance -1
    foreach entry $reset_pins {
        lassign $entry reset_net x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $reset_net
            set best_distance $distance
        }
    }
    return $best
}

# An OR2 draws no M2, but its pins are reached from M2. Released M2
# wires over a pin shorted with the new net's access in a trial of this
# ECO, so a site's conflicts also count the held M2 shapes that come
# near its signal pins.
set m1 [[[ord::get_db] getTech] findLayer M1]

proc signal_pin_boxes {inst} {
    global m1
    lassign [$inst getLocation] origin_x origin_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m1} continue
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                lappend boxes [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
            }
        }
    }
    return $boxes
}

proc m2_conflicts {inst held} {
    global m2 clear_across clear_along
    set nets {}
    foreach shape [concat [cell_boxes $inst $m2] [signal_pin_boxes $inst]] {
        lassign $shape a0 b0 a1 b1
        foreach box $held {
            lassign $box x0 y0 x1 y1 net
            if {$x1 <= $a0 - $clear_along || $x0 >= $a1 + $clear_along} continue
            if {$y1 <= $b0 - $clear_across || $y0 >= $b1 + $clear_across} continue
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

set gates {}
set crossed {}
set window_half [dbu 12]
foreach handshake $handshakes {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$handshake\$*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { flow_fail "[llength $found] flip-flops named $handshake" }
    set flop [lindex $found 0]
    if {![regexp {^SDFH} [master_of $flop]]} { flow_fail "[$flop getName] is a [master_of $flop]" }
    set scope [file dirname $handshake]
    set signal [file tail $handshake]
    set register [pin_net $flop QN]
    set moved_loads {}
    foreach iterm [signal_loads $register] {
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        lappend moved_loads $iterm
    }
    if {![llength $moved_loads]} { flow_fail "[$register getName] has no functional load" }
    if {[llength [$register getBTerms]]} { flow_fail "[$register getName] reaches a port" }
    set point [center $flop]
    set reset_net [nearest_reset $point]

    set gated [make_net "$scope/${signal}_gated_n"]
    set gate [make_cell "$scope/${signal}_reset_gate" $gate_master [list A $register B $reset_net Y $gated]]
    foreach iterm $moved_loads {
        reconnect [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }

    # In its unit's module, where SPEF readers walking the hierarchy
    # look for it. The scan swap left the flip-flop at the top.
    set unit [$block findModInst $scope]
    if {$unit eq "NULL"} { flow_fail "no module instance $scope" }
    [$unit getMaster] addInst $gate

    lassign $point x y
    set window [list [expr {$x - $window_half}] [expr {$y - $window_half}] [expr {$x + $window_half}] [expr {$y + $window_half}]]
    occupy $window
    set conflicts [place_clear $gate $point $window [held_boxes $window]]

    # QN keeps only the scan pin, and its released wire still reaches the
    # moved loads, so it is routed again too.
    lappend crossed {*}$conflicts $register
    lappend gates $gate
    puts [format "eco: %-40s gate at %s, %d loads moved, reset %s, M2 crossed by %d nets" [$flop getName] \
        [join [lmap v [$gate getLocation] {microns $v}] ,] [llength $moved_loads] [$reset_net getName] \
        [llength $conflicts]]
}

global_connect
check_placement -verbose

eval $eco_after
