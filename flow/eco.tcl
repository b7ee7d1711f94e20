# ------------------------------------------------------------------
# eco.tcl    Extracted timing of the routed block
# ------------------------------------------------------------------
#
# Repair on the extracted block is held back. Its incremental detailed
# route, after 556 hold buffers, rerouted the whole block (671,851
# violations at 30% of the first pass, run R3), so the routed block goes
# on unchanged and only its extracted timing is reported here.

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/5_route.odb

# Written before extraction, which drops the router's patches
write_db $build_dir/5_eco.odb

read_corner_libs
set_flow_rc

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The kit has one set of extraction rules for both corners. Each corner
# reads the SPEF, again after the constraints, whose port loads are
# timed wrongly until it is read anew.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco.spef

proc read_parasitics {} {
    global flow build_dir
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $build_dir/reports/eco.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics

write_paths $build_dir/reports/eco_paths.rpt

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/eco.rpt w]
puts $report "Routed, extracted, flow constraints (no repair)"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
close $report
puts [exec cat $build_dir/reports/eco.rpt]
