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
# register low in reset. The path to the next flip-flop of its scan chain
# stays on QN, so the chains are those of release 1.2.
set gate_master OR2x2_ASAP7_75t_L
set handshakes {
    u_run_buffer/run_ready
    u_gather/u_payload_loader/load_ready
    u_tie_resolver/suffix_rsp_ready
    u_tie_resolver/suffix_req_valid
    u_gather/u_output/gather_valid
}

# The reset comes from QN of the core reset synchronizer's second stage,
# which is the core reset in the functional mode. The buffered reset
# tree would add the test bypass, and with it a path from rst_n to the
# ports in the shift mode (run X2). One buffer beside the stage drives
# the gates.
set stage [cell {u_core_reset_sync/released$_DFF_P_}]
set stage_output [pin_net $stage QN]
set reset_net [make_net handshake_reset]
set reset_buffer [make_cell handshake_reset_buffer BUFx4_ASAP7_75t_L [list A $stage_output Y $reset_net]]

# An OR2 draws no M2, but its pins are reached from M2. Released M2
# wires over a pin shorted with the new net's access in run X1, so a
# site's conflicts also count the held M2 shapes that come near its
# signal pins.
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

# A load that reaches only scan inputs, directly or through hold
# buffers, stays on QN. Run X3 moved a hold buffer of chain 2 to its
# gate, whose reset input then broke the chain in the shift mode.
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [master_of $inst]]} { return 0 }
    set net [output_net $inst]
    if {[llength [$net getBTerms]]} { return 0 }
    set loads [signal_loads $net]
    if {![llength $loads]} { return 0 }
    foreach load $loads {
        if {![scan_only $load]} { return 0 }
    }
    return 1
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
    set scan_loads 0
    foreach iterm [signal_loads $register] {
        if {[scan_only $iterm]} {
            incr scan_loads
            continue
        }
        lappend moved_loads $iterm
    }
    if {![llength $moved_loads]} { flow_fail "[$register getName] has no functional load" }
    if {[llength [$register getBTerms]]} { flow_fail "[$register getName] reaches a port" }
    set point [center $flop]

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
    puts [format "eco: %-40s gate at %s, %d loads moved, %d scan loads kept, M2 crossed by %d nets" [$flop getName] \
        [join [lmap v [$gate getLocation] {microns $v}] ,] [llength $moved_loads] $scan_loads [llength $conflicts]]
}

set point [center $stage]
lassign $point x y
set window [list [expr {$x - $window_half}] [expr {$y - $window_half}] [expr {$x + $window_half}] [expr {$y + $window_half}]]
occupy $window
set conflicts [place_clear $reset_buffer $point $window [held_boxes $window]]
lappend crossed {*}$conflicts
lappend gates $reset_buffer
puts [format "eco: %-40s buffer at %s, M2 crossed by %d nets" [$stage getName] \
    [join [lmap v [$reset_buffer getLocation] {microns $v}] ,] [llength $conflicts]]

global_connect
check_placement -verbose

eval $eco_after
