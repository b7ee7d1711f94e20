# ------------------------------------------------------------------
# floorplan.tcl    L-shaped outline, macros, pins, halos and taps
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_lefs
read_slow_libs
read_verilog $build_dir/synth.v
link_design sort_slice
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Size from the synthesized netlist
# ------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is an L: a square of side C less a notch of side Q at the
# north-east corner, sized so that cells and macros fill the L to the
# starting utilization. The die adds the margin on every edge, so its
# notch has the same side Q.
set grid   $flow(grid)
set margin $flow(core_margin)
set l_area [expr {($cell_area + $macro_area) / $flow(utilization)}]
set core   [expr {$grid * ceil(sqrt($l_area / (1.0 - $flow(notch_share))) / $grid)}]

# The row of eight banks sets a floor: each shared channel must keep a
# full strap pair of rows between the halos.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_row [expr {$flow(input_strip) + 8 * [microns [$bank_master getWidth]] + 3 * $flow(bank_gap) \
    + 4 * ($flow(strap_pitch) + 2 * $flow(halo) + $grid) + $flow(halo)}]
set core_floor [expr {$grid * ceil($bank_row / $grid)}]
set sized_by "utilization"
if {$core_floor > $core} {
    set core $core_floor
    set sized_by "bank row"
}
set notch  [expr {$grid * round($core * sqrt($flow(notch_share)) / $grid)}]
set size   [expr {$core + 2 * $margin}]
set corner [expr {$size - $notch}]

initialize_floorplan -site $flow(site) \
    -die_area  [list 0 0  $size 0  $size $corner  $corner $corner  $corner $size  0 $size] \
    -core_area [list $margin $margin  [expr {$size - $margin}] $margin \
                     [expr {$size - $margin}] [expr {$corner - $margin}] \
                     [expr {$corner - $margin}] [expr {$corner - $margin}] \
                     [expr {$corner - $margin}] [expr {$size - $margin}] \
                     $margin [expr {$size - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Core edges and the inner corner of the core
set x0 $margin
set y0 $margin
set x1 [expr {$size - $margin}]
set y1 [expr {$size - $margin}]
set cx [expr {$corner - $margin}]
set cy [expr {$corner - $margin}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

lassign [macro_groups] run_macros bank_macros index_macros
set halo $flow(halo)
set wide_master  [[lindex $run_macros 0] getMaster]
set small_master [[lindex $index_macros 0] getMaster]
set mw [microns [$wide_master getWidth]]
set mh [microns [$wide_master getHeight]]
set iw [microns [$small_master getWidth]]
set ih [microns [$small_master getHeight]]

proc snap {value} {
    global flow
    return [expr {$flow(grid) * floor($value / $flow(grid) + 1e-9)}]
}

set placements {}

# Run buffers: two columns in the north-west arm, below the APB band.
# The west column is mirrored, so all four pin edges face the channel
# between the columns, which holds the leaf queues.
set column_west [snap [expr {$x0 + $flow(input_strip)}]]
set column_east [snap [expr {$column_west + $mw + $flow(run_channel)}]]
set run_top     [snap [expr {$y1 - $flow(apb_band) - $mh}]]
set run_bottom  [snap [expr {$run_top - 2 * $halo - $mh}]]
foreach inst $run_macros x [list $column_west $column_east $column_west $column_east] \
        y [list $run_top $run_top $run_bottom $run_bottom] orient {MY R0 MY R0} {
    lappend placements $inst $x $y $orient
}

# Gather banks: one row across the south arm, below a band under the
# inner corner that holds the tie resolver. The band under the row holds
# the gather logic between the banks' read data and the output pins.
# Pairs face a shared channel and stand back to back between pairs.
set row_top [snap [expr {$cy - $flow(tie_band)}]]
set row_y   [expr {$row_top - $mh}]
set row_x0  [snap [expr {$x0 + $flow(input_strip)}]]
set bank_channel [snap [expr {($x1 - $halo - $row_x0 - 8 * $mw - 3 * $flow(bank_gap)) / 4.0}]]
set x $row_x0
foreach inst $bank_macros orient {MY R0 MY R0 MY R0 MY R0} {
    lappend placements $inst $x $row_y $orient
    if {$orient eq "MY"} {
        set x [expr {$x + $mw + $bank_channel}]
    } else {
        set x [expr {$x + $mw + $flow(bank_gap)}]
    }
}

# Index buffers: a facing pair at the east end of the band under the
# bank row, so that the scheduler that reads them sits in that band
# beside the reorder buffer. The output pins take the band's west part.
set index_y  [snap [expr {$y0 + $flow(index_inset)}]]
set index_x1 [snap [expr {$x1 - $flow(index_inset) - $iw}]]
set index_x0 [snap [expr {$index_x1 - $flow(index_channel) - $iw}]]
foreach inst $index_macros x [list $index_x0 $index_x1] orient {MY R0} {
    lappend placements $inst $x $index_y $orient
}

# ------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------

# Positions are snapped sums of decimal lengths, so a fit that is exact
# on paper can miss by a rounding error.
set tolerance 1e-6
set fits {}
lappend fits "run buffers above the bank row"    [expr {$run_bottom - $halo >= $row_top + $halo}]
lappend fits "run buffers west of the notch"     [expr {$column_east + $mw + $halo <= $cx}]
lappend fits "a strap pair in each bank channel" [expr {$bank_channel - 2 * $halo >= $flow(strap_pitch)}]
lappend fits "a strap pair in the index channel" [expr {$flow(index_channel) - 2 * $halo >= $flow(strap_pitch)}]
lappend fits "index buffers under the bank row"  [expr {$index_y + $ih + $halo + $flow(strap_pitch) <= $row_y - $halo + $tolerance}]
lappend fits "index buffers inside the core"     [expr {$index_x1 + $iw + $halo <= $x1}]
foreach {what ok} $fits {
    if {!$ok} { flow_fail "floorplan of side $size um does not fit: $what" }
}

foreach {inst x y orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Beside the pins, a soft blockage holds the room for hold buffers:
# global placement leaves it empty, legalization and repair may fill it.
set buffer_master [[ord::get_db] findMaster $flow(hold_buffer)]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set strips {}
foreach {inst x y orient} $placements {
    set master [$inst getMaster]
    set x [microns [[$inst getBBox] xMin]]
    set y [microns [[$inst getBBox] yMin]]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
            incr inputs
        }
    }
    set height [microns [$master getHeight]]
    set width  [microns [$master getWidth]]
    set strip [expr {0.054 * ceil($flow(hold_buffers) * $inputs * $buffer_area / ($height * $flow(hold_fill)) / 0.054)}]
    if {$orient eq "R0"} {
        set left [expr {$x - $halo - $strip}]
    } else {
        set left [expr {$x + $width + $halo}]
    }
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $y] \
        [dbu [expr {$left + $strip}]] [dbu [expr {$y + $height}]]]
    $blockage setSoft
    lappend strips [$inst getName] $inputs $strip
}

# The hard halo: tapcell cuts the rows this close to each macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports in the order they are laid along an edge, each once. A closing
# prefix pattern picks up any sideband added under the interface.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} { lappend found $name }
        }
        if {![llength $found] && ![string match {*\*} $pattern]} { flow_fail "no port $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Lays pins along one edge from a start point, centred on the tracks of
# the edge's layer (M4 and M5 both have a 48 nm pitch from 12 nm)
proc lay_pins {names edge start pitch} {
    global flow size corner
    set layer [expr {$edge in {west notch_west} ? $flow(pin_layer_h) : $flow(pin_layer_v)}]
    set step [expr {0.048 * max(1, floor($pitch / 0.048 + 1e-9))}]
    set along [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
    foreach name $names {
        switch $edge {
            west        { set location [list 0.12 $along];                      set shape {0.24 0.024} }
            notch_west  { set location [list [expr {$corner - 0.12}] $along];   set shape {0.24 0.024} }
            north       { set location [list $along [expr {$size - 0.12}]];     set shape {0.024 0.24} }
            south       { set location [list $along 0.12];                      set shape {0.024 0.24} }
            notch_south { set location [list $along [expr {$corner - 0.12}]];   set shape {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $shape -placed_status
        set along [expr {$along + $step}]
    }
}

set pitch $flow(pin_pitch)

# Run stream, west edge beside the run buffers
set names [ports {run_valid run_ready run_last run_data* run_*}]
set middle [expr {($run_bottom + $run_top + $mh) / 2}]
lay_pins $names west [expr {$middle - [llength $names] * $pitch / 2}] $pitch

# Payload load, west edge lower half, packed to fit
set names [ports {load_valid load_ready load_last load_data* load_*}]
set span [expr {$size / 2 - 2 * $margin}]
set load_pitch [expr {min($pitch, $span / [llength $names])}]
lay_pins $names west [expr {$size / 2 - $margin - [llength $names] * $load_pitch}] $load_pitch

# Key-suffix request on the notch's west edge and response on its
# south edge, both counted away from the inner corner
set names [ports {suffix_req_valid suffix_req_ready suffix_req_row* suffix_req_*}]
lay_pins $names notch_west [expr {$corner + 2 * $margin}] $pitch
set names [ports {suffix_rsp_valid suffix_rsp_ready suffix_rsp_row* suffix_rsp_data* suffix_rsp_*}]
set reach [expr {$flow(suffix_reach) - 3 * $margin}]
set suffix_pitch [expr {min($pitch, $reach / [llength $names])}]
lay_pins $names notch_south [expr {$corner + 2 * $margin}] $suffix_pitch

# Gathered output, south edge, centred on the band's part west of the
# index buffers, where the reorder buffer and output registers sit
set names [ports {gather_valid gather_ready gather_last gather_keep* gather_tie* gather_data* gather_*}]
set gather_span [expr {[llength $names] * $pitch}]
set gather_start [expr {($x0 + $index_x0 - $halo - $gather_span) / 2}]
if {$gather_start < $x0 + $flow(input_strip)} { flow_fail "gathered output pins do not fit west of the index buffers" }
lay_pins $names south $gather_start $pitch

# North edge: scan at the west end, then APB, then the core clock and
# reset closest to the middle of the die
set names [ports {scan_en test_mode scan_in* scan_out* pclk presetn psel penable pwrite pready pslverr paddr* pwdata* prdata* rst_n clk}]
lay_pins $names north [expr {$corner - 2 * $margin - [llength $names] * $pitch}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { flow_fail "ports without a pin: $unplaced" }

# ------------------------------------------------------------------
# Budget per arm
# ------------------------------------------------------------------

# Cells are counted in the arm of their unit. Cells of no listed unit
# (port buffers, reset synchronizers) are shared by arm area.
set arm_area(north_west) [expr {($cx - $x0) * ($y1 - $cy)}]
set arm_area(south)      [expr {($x1 - $x0) * ($cy - $y0)}]
foreach arm {north_west south} {
    set arm_cells($arm) 0.0
    set arm_macros($arm) 0.0
}
set shared 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lassign [$inst getLocation] x y
        set y [expr {[microns $y] + [microns [$master getHeight]] / 2}]
        set arm [expr {$y > $cy ? "north_west" : "south"}]
        set arm_macros($arm) [expr {$arm_macros($arm) + $area}]
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    set arm ""
    foreach {name units} $flow(arm_units) {
        if {$unit in $units} { set arm $name }
    }
    if {$arm eq ""} {
        set shared [expr {$shared + $area}]
    } else {
        set arm_cells($arm) [expr {$arm_cells($arm) + $area}]
    }
}
set total_arm_area [expr {$arm_area(north_west) + $arm_area(south)}]
foreach arm {north_west south} {
    set arm_cells($arm) [expr {$arm_cells($arm) + $shared * $arm_area($arm) / $total_arm_area}]
    set arm_util($arm) [expr {($arm_cells($arm) + $arm_macros($arm)) / $arm_area($arm)}]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/floorplan.rpt w]
puts $report "Outline"
puts $report [format "  %-28s %10.2f um" "die side" $size]
puts $report [format "  %-28s %10.2f um" "notch side" $notch]
puts $report [format "  %-28s %10.2f um, set by the %s" "core side" $core $sized_by]
puts $report [format "  %-28s %10.1f um2" "core L area" [expr {$core * $core - $notch * $notch}]]
puts $report [format "  %-28s %10.1f um2" "die L area" [expr {$size * $size - $notch * $notch}]]
puts $report [format "  %-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macros" $macro_area]
puts $report [format "  %-28s %10.3f" "utilization of the core L" [expr {($cell_area + $macro_area) / ($core * $core - $notch * $notch)}]]
puts $report "Arms"
foreach arm {north_west south} {
    puts $report [format "  %-12s area %9.1f  cells %8.1f  macros %8.1f  utilization %.3f" \
        $arm $arm_area($arm) $arm_cells($arm) $arm_macros($arm) $arm_util($arm)]
}
puts $report [format "  %-12s %9.1f um2 of cells in no listed unit, shared by area" shared $shared]
puts $report "Macros"
foreach {inst x y orient} $placements {
    lassign [$inst getLocation] lx ly
    puts $report [format "  %-36s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns $lx] [microns $ly]]
}
puts $report [format "  bank channel %.2f um, run channel %.2f um" $bank_channel $flow(run_channel)]
puts $report "Hold buffer strips"
foreach {name inputs strip} $strips {
    puts $report [format "  %-36s %3d inputs  %6.3f um" $name $inputs $strip]
}
puts $report "Pins"
puts $report [format "  load pitch %.3f um, suffix response pitch %.3f um" $load_pitch $suffix_pitch]
close $report
puts [exec cat $build_dir/reports/floorplan.rpt]

foreach arm {north_west south} {
    if {$arm_util($arm) > $flow(arm_limit)} {
        flow_fail [format "%s arm starts at %.1f%%, above %.0f%%" $arm [expr {100 * $arm_util($arm)}] [expr {100 * $flow(arm_limit)}]]
    }
}

write_db $build_dir/2_1_floorplan.odb
write_image $build_dir/images/floorplan.png
