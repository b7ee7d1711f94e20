# ------------------------------------------------------------------
# correlate_layer_rc.tcl    Unit wire RC that the flow estimates with
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {CHECK_DB CHECK_OUT} {
    if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set out_path [file normalize $::env(CHECK_OUT)]
file mkdir [file dirname $out_path]
file delete $out_path

read_db $::env(CHECK_DB)
read_slow_libs

# CHECK_RC names a layer RC file to judge in place of the flow's own
if {[info exists ::env(CHECK_RC)] && $::env(CHECK_RC) ne ""} {
    if {![file exists $::env(CHECK_RC)]} { flow_fail "no layer RC file $::env(CHECK_RC)" }
    set source [file normalize $::env(CHECK_RC)]
    source $source
} else {
    set source "set_flow_rc"
    set_flow_rc
}

# The estimator holds SI units per metre
set scene [sta::cmd_scene]
set table [open $out_path.part w]
puts $table "# source $source"
puts $table "layer,resistance_ohm_um,capacitance_ff_um"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    puts $table [format "%s,%.6g,%.6g" [$layer getName] \
        [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
        [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
}
puts $table [format "signal,%.6g,%.6g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts $table [format "clock,%.6g,%.6g" [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
    [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
close $table
file rename -force $out_path.part $out_path
puts [exec cat $out_path]
