# ------------------------------------------------------------------
# rc_m3_capacitance.tcl    Flow layer RC with M3 capacitance 20% high
# ------------------------------------------------------------------
#
# Fails: M3

set_flow_rc

# The estimator gives SI units per metre, set_layer_rc takes the
# Liberty units per um
set scene [sta::cmd_scene]
set layer [[ord::get_db_tech] findLayer M3]
set_layer_rc -layer M3 \
    -resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * 1e-6}]] \
    -capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * 1e-6 * 1.2}]]
