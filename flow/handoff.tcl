# ------------------------------------------------------------------
# handoff.tcl    Layout, abstract, netlists and SPEF for the top
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
foreach name {final.odb final.gds final.spef} {
    if {![file exists $build_dir/$name]} { flow_fail "no $build_dir/$name" }
}

read_db $build_dir/final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

file copy -force $build_dir/final.gds $handoff_dir/sort_slice.gds

# Obstructions are written shape by shape. The bloated form covers the
# whole bounding box, which would close the notch and bury the pins.
write_abstract_lef $handoff_dir/sort_slice.lef

set pins 0
set blocked {}
set section ""
set channel [open $handoff_dir/sort_slice.lef r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s*([^\s;]*)} $line -> keyword argument]} continue
    switch -- $keyword {
        PIN   { incr pins }
        OBS   { set section OBS }
        END   { set section "" }
        LAYER { if {$section eq "OBS"} { dict set blocked $argument 1 } }
    }
}
close $channel
if {$pins != [llength [$block getBTerms]]} {
    flow_fail "the abstract has $pins pins for [llength [$block getBTerms]] ports"
}
set missing {}
for {set level 1} {$level <= 9} {incr level} {
    if {![dict exists $blocked M$level]} { lappend missing M$level }
}
if {[llength $missing]} { flow_fail "the abstract has no obstructions on [join $missing {, }]" }
puts "abstract: $pins pins, obstructions on M1 to M9"

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Physical-only cells are those with supply pins alone: taps and fill
set signal_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { dict set signal_masters [$master getName] 1 }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { dict set signal_masters [$master getName] 1 }
        }
    }
}
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $signal_masters $name]} { dict incr physical $name }
}
if {![dict size $physical]} { flow_fail "no tap or filler cells in the final database" }

write_verilog -remove_cells [dict keys $physical] $handoff_dir/sort_slice.v
write_verilog -include_pwr_gnd $handoff_dir/sort_slice_physical.v

# Instances by master, for the physical-only masters and for any
# filler, tap or decap cell by name
proc physical_tally {path masters} {
    set counts {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master]} continue
        if {$master in $masters || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} { dict incr counts $master }
    }
    close $channel
    return $counts
}

set logical [physical_tally $handoff_dir/sort_slice.v [dict keys $physical]]
set complete [physical_tally $handoff_dir/sort_slice_physical.v [dict keys $physical]]
if {[dict size $logical]} { flow_fail "sort_slice.v holds physical-only cells: $logical" }
foreach master [lsort [dict keys $physical]] {
    set written [expr {[dict exists $complete $master] ? [dict get $complete $master] : 0}]
    puts [format "%-24s database %7d  sort_slice_physical.v %7d" $master [dict get $physical $master] $written]
    if {$written != [dict get $physical $master]} { flow_fail "sort_slice_physical.v lacks $master cells" }
}
if {[dict size $complete] != [dict size $physical]} { flow_fail "sort_slice_physical.v has other filler masters: $complete" }

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so the final stage's SPEF is
# the block's only extraction and serves every corner.
file copy -force $build_dir/final.spef $handoff_dir/sort_slice.spef

# ------------------------------------------------------------------
# Note for the top
# ------------------------------------------------------------------

set channel [open $handoff_dir/README w]
puts $channel "Sort slice hand-off views, written from final.odb by make handoff.

The SRAM macros have a typical view only, so every figure of the Liberty
models (sort_slice_ss.lib, sort_slice_tt.lib, sort_slice_ff.lib) that
depends on an SRAM is an estimate. sort_slice.spef serves all three
corners, because the kit has one set of extraction rules."
close $channel
