# ------------------------------------------------------------------
# slack_capacitance_high.tcl    Flow layer RC with capacitance 50% high
# ------------------------------------------------------------------
#
# Fails: endpoint

set_flow_rc

# The estimator gives SI units per metre, set_layer_rc takes the
# Liberty units per um
set scene [sta::cmd_scene]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set_layer_rc -layer $name \
        -resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * 1e-6}]] \
        -capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * 1e-6 * 1.5}]]
}
