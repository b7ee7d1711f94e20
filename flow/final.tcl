# ------------------------------------------------------------------
# final.tcl    Fill, final netlist, GDS and extracted timing
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $flow(fillers)
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
file copy -force $build_dir/6_final.odb $build_dir/final.odb
write_def $build_dir/final.def

# Taps and fillers have supply pins only and stay out of the netlist.
# The macros are instances of modules that the netlist leaves undefined.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $build_dir/final.v

write_image $build_dir/images/final.png

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout resolves a relative LEF path in the .lyt from the DEF's
# folder, and a via whose LEF it can't find is dropped with a warning
# only. The technology copy names every LEF by its absolute path.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
}
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_entries ""
foreach path $lefs { append lef_entries "<lef-files>$path</lef-files>" }
if {![regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology]} {
    flow_fail "no lef-files entry in the platform's KLayout technology"
}
# KLayout splits a DEF wire into two-point paths by default, and then
# misreads one whose first or last segment is shorter than its half
# width. Read as one path, it keeps its shape.
regsub {<joined-paths>[^<]*</joined-paths>} $technology {} technology
if {![regsub {</lefdef>} $technology {<joined-paths>true</joined-paths></lefdef>} technology]} {
    flow_fail "no lefdef section in the platform's KLayout technology"
}
set channel [open $build_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach flavour $flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The kit has no layout for either SRAM, so their cells stay empty
set ::env(GDS_ALLOW_EMPTY) [join $flow(empty_gds_cells) |]
file delete $build_dir/final.gds
set status [catch {exec klayout -zz -rd design_name=sort_slice -rd in_def=$build_dir/final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/final.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} stream_log]
puts $stream_log
if {$status} { flow_fail "GDS stream failed" }
if {![file exists $build_dir/final.gds]} { flow_fail "no final.gds" }
# Every warning fails the stream but two. The SRAM cells are empty by
# the setting above, and the DEF's 1 nm unit is an exact multiple of the
# technology's 0.25 nm, so KLayout's note on the unit loses nothing.
foreach line [split $stream_log "\n"] {
    if {![regexp -nocase {warning|error} $line]} continue
    if {[regexp {ignored\. Matches GDS_ALLOW_EMPTY} $line]} continue
    if {[regexp {DEF UNITS is 1000 .* reader DBU is set to 0\.00025} $line]} continue
    flow_fail "GDS stream: $line"
}

# A via lost in the stream leaves its cut layer short. Each cut layer
# must carry at least as many shapes in the GDS as the database's
# signal and supply vias put on it.
proc cut_shapes {via} {
    set counts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict incr counts [$layer getName] }
    }
    return $counts
}

set cut_counts {}
proc add_cuts {via} {
    global cut_counts via_cuts
    if {![info exists via_cuts($via)]} { set via_cuts($via) [cut_shapes $via] }
    dict for {layer count} $via_cuts($via) { dict incr cut_counts $layer $count }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                add_cuts [$decoder getTechVia]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                add_cuts [$decoder getVia]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            add_cuts $via
        }
    }
}

# GDS numbers of the cut layers from the platform's layer map
set gds_layers {}
foreach layer [dict keys $cut_counts] {
    if {![regexp "'$layer : (\[0-9\]+)/(\[0-9\]+)'" $technology -> number datatype]} {
        flow_fail "cut layer $layer is not in the platform's layer map"
    }
    lappend gds_layers "$layer $number $datatype"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set counter {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for entry in sys.argv[2:]:
    name, number, datatype = entry.split()
    index = layout.find_layer(int(number), int(datatype))
    count = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    print(name, count)
}
if {[catch {exec $python -c $counter $build_dir/final.gds {*}$gds_layers} gds_counts]} {
    flow_fail "no cut count from the GDS: $gds_counts"
}
set short {}
foreach {layer count} $gds_counts {
    set expected [dict get $cut_counts $layer]
    puts [format "cut layer %-3s database %8d  GDS %8d" $layer $expected $count]
    if {$count < $expected} { lappend short $layer }
}
if {[llength $short]} { flow_fail "the GDS lacks vias on [join $short {, }]" }

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

read_corner_libs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The kit has one set of extraction rules for both corners. Each corner
# reads the SPEF, again after the constraints, whose port loads are
# timed wrongly until it is read anew.
proc read_parasitics {} {
    global flow build_dir
    foreach corner [dict keys $flow(corners)] {
        read_spef -corner $corner $build_dir/final.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/sort_slice_flow.sdc
read_parasitics

write_paths $build_dir/reports/final_paths.rpt
write_clocks $build_dir/reports/final_clocks.rpt

set report [open $build_dir/reports/final.rpt w]
puts $report "Extracted, flow constraints (scan_en and test_mode free)"
puts $report "  [size_line]"
foreach line [slack_lines] { puts $report "  $line" }
puts $report "  [limit_line]"
puts $report "GDS cut layers"
foreach {layer count} $gds_counts {
    puts $report [format "  %-3s database %8d  GDS %8d" $layer [dict get $cut_counts $layer] $count]
}
close $report
puts [exec cat $build_dir/reports/final.rpt]
