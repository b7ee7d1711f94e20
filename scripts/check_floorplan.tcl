# ------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on a placed database
# ------------------------------------------------------------------
#
# CHECK_DB=placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
#
# On a routed database, such as an ECO's, CHECK_PLACED names the placed
# database of the same floorplan, from which the utilization items are
# taken: the clock tree and the repairs after placement are not part of
# the starting utilization.
#
# A failing item whose key (floorplan_ITEM) stands in signoff/pending
# is shown as PENDING. A pending row with nothing failing under it is
# itself a failure.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL floorplan: no database to check"
    exit 1
}
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set results {}
proc result {name ok detail} {
    global results
    lappend results $name [expr {$ok ? "PASS" : "FAIL"}] $detail
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

lassign [outline] size notch
set margin $flow(core_margin)
set corner [expr {$size - $notch}]
set x0 $margin
set y0 $margin
set x1 [expr {$size - $margin}]
set y1 [expr {$size - $margin}]
set cx [expr {$corner - $margin}]
set cy [expr {$corner - $margin}]
set core_l [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $cx) * ($y1 - $cy)}]
set notch_share [expr {$notch * $notch / ($size * $size)}]
result outline [expr {abs($notch_share - $flow(notch_share)) < 0.02}] \
    [format "die %.2f um square less a %.2f um notch (%.1f%% of the box)" $size $notch [expr {100 * $notch_share}]]

# ------------------------------------------------------------------
# Utilization over the core and per arm
# ------------------------------------------------------------------

if {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) ne $::env(CHECK_DB)} {
    # Utilization items from the placed database, in a session of its own
    if {![file exists $::env(CHECK_PLACED)]} {
        puts "FAIL floorplan: no placed database $::env(CHECK_PLACED)"
        exit 1
    }
    set status [catch {exec env CHECK_DB=$::env(CHECK_PLACED) CHECK_PLACED=$::env(CHECK_PLACED) \
        openroad -no_init -exit [info script] 2>@1} placed_log]
    set found 0
    foreach line [split $placed_log "\n"] {
        if {![regexp {^(PASS|FAIL)\s+(utilization\S*)\s+(.*)$} $line -> verdict name detail]} continue
        lappend results $name $verdict "$detail, on [file tail $::env(CHECK_PLACED)]"
        incr found
    }
    if {$found != 3} {
        puts $placed_log
        puts "FAIL floorplan: no utilization items from $::env(CHECK_PLACED)"
        exit 1
    }
} else {
    # The start figure counts every scan flip-flop at the area of the
    # register it replaced, which is the netlist the core was sized for.
    set arm_area(north_west) [expr {($cx - $x0) * ($y1 - $cy)}]
    set arm_area(south)      [expr {($x1 - $x0) * ($cy - $y0)}]
    foreach arm {north_west south} {
        set start($arm) 0.0
        set now($arm) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set arm [expr {$y > $cy ? "north_west" : "south"}]
        set placed [area $master]
        set synthesized $placed
        if {[regexp {^SDFHx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
            set twin [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
            if {$twin ne "NULL"} { set synthesized [area $twin] }
        }
        set start($arm) [expr {$start($arm) + $synthesized}]
        set now($arm) [expr {$now($arm) + $placed}]
    }
    set start_core [expr {($start(north_west) + $start(south)) / $core_l}]
    set now_core [expr {($now(north_west) + $now(south)) / $core_l}]
    result utilization [expr {$start_core <= $flow(utilization) + 0.005}] \
        [format "core L %.1f%% at start (target %.0f%%), %.1f%% with scan" \
            [expr {100 * $start_core}] [expr {100 * $flow(utilization)}] [expr {100 * $now_core}]]
    foreach arm {north_west south} {
        set value [expr {$start($arm) / $arm_area($arm)}]
        result utilization_$arm [expr {$value <= $flow(arm_limit)}] \
            [format "%.1f%% at start (limit %.0f%%), %.1f%% with scan" \
                [expr {100 * $value}] [expr {100 * $flow(arm_limit)}] [expr {100 * $now($arm) / $arm_area($arm)}]]
    }
}

# ------------------------------------------------------------------
# Macros: orientation and keep-outs
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni $flow(orientations)} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
result orientation [expr {![llength $wrong] && [llength $macros] == 14}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros in [join $flow(orientations) { or }]"}]

# No row within a macro's halo, so no cell can be legalized there, and
# a soft blockage for hold buffers along each macro's pin edge
set halo [dbu $flow(halo)]
set intruders {}
set strips 0
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
foreach inst $macros {
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $halo + 1}]
    set right  [expr {[$box xMax] + $halo - 1}]
    set bottom [expr {[$box yMin] - $halo + 1}]
    set top    [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set that [$row getBBox]
        if {[$that xMin] < $right && $left < [$that xMax] && [$that yMin] < $top && $bottom < [$that yMax]} {
            lappend intruders "[$row getName] at [$inst getName]"
        }
    }
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo}]
    foreach strip $soft {
        if {([$strip xMin] == $pin_edge || [$strip xMax] == $pin_edge) && [$strip yMin] == [$box yMin]} {
            incr strips
            break
        }
    }
}
result halos [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] rows inside halos: [join [lrange $intruders 0 4] {, }]" : "no row within $flow(halo) um of a macro"}]
result hold_room [expr {$strips == [llength $macros]}] "$strips of [llength $macros] macros keep a soft blockage along their pin edge"

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

# Edge and span of each interface, in um along the edge
set reach $flow(suffix_reach)
set sides [list \
    {run_*}        west        [list [expr {$size / 2}] $size] \
    {load_*}       west        [list 0 [expr {$size / 2}]] \
    {suffix_req_*} notch_west  [list $corner [expr {$corner + $reach}]] \
    {suffix_rsp_*} notch_south [list $corner [expr {$corner + $reach}]] \
    {gather_*}     south       [list 0 $size] \
    {p*}           north       [list 0 $corner] \
    {clk rst_n}    north       [list 0 $corner] \
    {scan_* test_mode} north   [list 0 $corner]]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {patterns edge span} $sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
                set range $span
            }
        }
    }
    if {$expected eq ""} {
        lappend misplaced "$name has no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set left   [microns [$box xMin]]
    set right  [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top    [microns [$box yMax]]
    switch $expected {
        west        { set ok [expr {$left == 0}];                  set along [expr {($bottom + $top) / 2}] }
        south       { set ok [expr {$bottom == 0}];                set along [expr {($left + $right) / 2}] }
        north       { set ok [expr {abs($top - $size) < 1e-6}];    set along [expr {($left + $right) / 2}] }
        notch_west  { set ok [expr {abs($right - $corner) < 1e-6}]; set along [expr {($bottom + $top) / 2}] }
        notch_south { set ok [expr {abs($top - $corner) < 1e-6}];  set along [expr {($left + $right) / 2}] }
    }
    lassign $range low high
    if {!$ok || $along < $low || $along > $high} {
        lappend misplaced [format "%s not on the %s edge within %.1f to %.1f um" $name $expected $low $high]
    }
    incr checked
}
result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {; }]" : "$checked ports on their edges"}]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is traced back from scan_out[k] to scan_in[k], through
# the buffers that hold repair and the port buffers add. Flip-flops take
# the clock found by tracing their clock pin through buffers and clock
# gates to a port.
proc driver_of {iterm_or_net} {
    set net [expr {[string match *dbNet* $iterm_or_net] ? $iterm_or_net : [$iterm_or_net getNet]}]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Input pins of a cell that passes a signal straight through
proc through_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return ""
}

proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $pin] kind found
        if {$kind eq "port"} { return $found }
        if {$kind ne "pin"} { return "" }
        set pin [through_pin [$found getInst]]
        if {$pin eq ""} { return "" }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set chain_faults {}
set lengths {}
set chained 0
array set seen {}
for {set k 0} {$k < $flow(scan_chains)} {incr k} {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    if {$bterm eq "NULL"} { lappend chain_faults "no port scan_out\[$k\]"; continue }
    set at [driver_of [$bterm getNet]]
    set flops {}
    set reached ""
    for {set step 0} {$step < 100000} {incr step} {
        lassign $at kind found
        if {$kind eq "port"} { set reached $found; break }
        if {$kind ne "pin"} { break }
        set inst [$found getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[info exists seen($inst)]} { lappend chain_faults "chain $k meets [$inst getName] twice"; break }
            set seen($inst) $k
            lappend flops $inst
            set at [driver_of [$inst findITerm SI]]
        } else {
            set pin [through_pin $inst]
            if {$pin eq ""} { break }
            set at [driver_of $pin]
        }
    }
    if {$reached ne "scan_in\[$k\]"} {
        lappend chain_faults "chain $k from scan_out\[$k\] reaches '$reached' after [llength $flops] flip-flops"
        continue
    }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    set clock [expr {$k == $flow(scan_chains) - 1 ? "pclk" : "clk"}]
    foreach inst $flops {
        if {[clock_port $inst] ne $clock} {
            lappend chain_faults "chain $k holds [$inst getName], not clocked by $clock"
            break
        }
    }
    set last [lindex $flops 0]
    if {$last ne "" && [regexp {stage1} [$last getName]]} {
        lappend chain_faults "chain $k ends on synchronizer stage [$last getName]"
    }
}
if {$chained != [llength $scan_flops] && ![llength $chain_faults]} {
    lappend chain_faults "$chained of [llength $scan_flops] scan flip-flops on a chain"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] == $flow(scan_chains) - 1} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
    if {$spread > $flow(scan_balance)} {
        lappend chain_faults [format "clk chains differ by %.1f%%, limit %.0f%%" [expr {100 * $spread}] [expr {100 * $flow(scan_balance)}]]
    }
}
if {![llength $scan_flops]} {
    result chains 0 "no scan flip-flop in the database"
} elseif {[llength $chain_faults]} {
    result chains 0 "[llength $chain_faults] faults: [join [lrange $chain_faults 0 2] {; }]"
} else {
    result chains 1 "$flow(scan_chains) chains of [join $lengths /] flip-flops, the last on pclk"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# The flow's top signal layer, the locked limit and the technology
# view's tracks must agree, and no signal shape may sit above it.
set limit ""
set channel [open $project_dir/signoff/sort_slice.limits.toml r]
regexp {top_layer\s*=\s*"(\w+)"} [read $channel] -> limit
close $channel
set tech [$db getTech]
set top_level [[$tech findLayer $flow(max_signal_layer)] getRoutingLevel]
set above {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} { lappend above "tracks on [$layer getName]" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName]" }
        }
    }
}
# Routed signal wires, on a routed database
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_PATH && $opcode != $odb::dbWireDecoder_JUNCTION} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            lappend above "wire of [$net getName]"
            break
        }
    }
}
set ok [expr {$flow(max_signal_layer) eq "M7" && $limit eq $flow(max_signal_layer) && ![llength $above]}]
result routing_layers $ok \
    [expr {[llength $above] ? [join [lrange $above 0 4] "; "] : "signals on $flow(min_signal_layer) to $flow(max_signal_layer), limit $limit"}]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set pending {}
if {[file exists $project_dir/signoff/pending]} {
    set channel [open $project_dir/signoff/pending r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(floorplan_\w+)\s} $line -> key]} { lappend pending $key }
    }
    close $channel
}

set failed 0
foreach {name verdict detail} $results {
    set key floorplan_$name
    if {$verdict eq "FAIL" && $key in $pending} {
        set verdict PENDING
    } elseif {$verdict eq "PASS" && $key in $pending} {
        set verdict FAIL
        set detail "passes, so its row in signoff/pending must go: $detail"
    }
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%-7s %-24s %s" $verdict $name $detail]
}
puts [format "floorplan check: %d failed of %d" $failed [expr {[llength $results] / 3}]]
exit [expr {$failed > 0}]
