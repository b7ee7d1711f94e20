# ------------------------------------------------------------------
# scan.tcl    Swap every DFFHQN for the SDFH of its flavour
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { flow_fail "no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# SDFH has the same CLK, D and QN pins, so a flip-flop keeps its name,
# its connections and its polarity. SE goes to scan_en. Until the
# chains are stitched after global placement, SI shares the D net, so
# the register captures D in either mode and no input floats. The
# database can't swap masters with more pins, so each register is
# made anew under its own name.
set swapped 0
set counts {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $cell -> drive flavour]} continue
    set target SDFHx${drive}_ASAP7_75t_$flavour
    set master [$db findMaster $target]
    if {$master eq "NULL"} { flow_fail "no scan twin $target for [$inst getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    dict set nets SE $enable_net
    dict set nets SI [dict get $nets D]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    dict incr counts "$cell -> $target"
    incr swapped
}
global_connect

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# Every register must now be a scan flip-flop. Synchronizer stages
# are swapped too: the chains must later avoid ending on a first stage.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend left "[$inst getName] ($name)" }
}

set report [open $build_dir/reports/scan.rpt w]
puts $report [format "%-44s %6d" "flip-flops swapped" $swapped]
dict for {pair count} $counts {
    puts $report [format "  %-42s %6d" $pair $count]
}
puts $report [format "%-44s %6d" "registers left without scan" [llength $left]]
foreach name [lrange $left 0 49] { puts $report "  $name" }
puts $report "chains                                       not stitched"
close $report
puts [exec cat $build_dir/reports/scan.rpt]

if {[llength $left]} { flow_fail "[llength $left] registers have no scan twin" }
if {!$swapped} { flow_fail "no flip-flop was swapped" }

write_db $build_dir/2_3_scan.odb
write_verilog $build_dir/2_3_scan.v
