# ------------------------------------------------------------------
# pdn.tcl    Power grid from the M1 rails to the M9 mesh
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/2_1_floorplan.odb

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps also cross the macros, whose supply pins are M4 bars.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $flow(strap_pitch) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $flow(strap_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch $flow(mesh_pitch) -offset 2.688
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $flow(mesh_pitch) -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $flow(mesh_pitch) -offset 2.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way. Stacked vias from M5 to M8 are refused
# wherever an M6 strap of the other supply lies under the mesh, so
# M7 straps, each under an M9 strap, carry M6 up to M8. Default
# via arrays break the cut spacing above M6: V6 and V7 need 78 nm
# between cuts and V8 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# No grid halo: the rows already stop at the placement halo, and core
# straps cut short there leave the last rail of a narrow channel
# without a via.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid
# checker. These values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set report [open $build_dir/reports/pdn.rpt w]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    puts $report [format "%-4s %s" $net [expr {$status ? "FAIL $message" : "connected"}]]
    if {$status} {
        close $report
        flow_fail "power grid $net: $message"
    }
}
close $report

write_db $build_dir/2_2_pdn.odb
