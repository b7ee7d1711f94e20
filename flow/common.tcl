# ------------------------------------------------------------------
# common.tcl    Views, settings and queries shared by the stages
# ------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

foreach name {FLOW_BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set build_dir    [file normalize $::env(FLOW_BUILD)]
set platform_dir [file normalize $::env(PLATFORM_DIR)]
set project_dir  [file dirname $flow_dir]
file mkdir $build_dir/reports $build_dir/images

proc flow_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

set flavours {L R SL}
set macro_masters {fakeram_256x64 fakeram7_128x64}

proc read_lefs {} {
    global platform_dir flavours macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Slow corner only. The Liberty file names carry the flavour as LVT,
# RVT and SLVT.
proc read_slow_libs {} {
    global platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach path [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
            read_liberty $path
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

# Both analysis corners, each with its own flavours' Liberty. The
# macros have a typical view only, which serves both corners. The fast
# SIMPLE RVT file comes in two releases: the first by name is taken in
# every family, so that no cell is read twice.
proc read_corner_libs {} {
    global platform_dir macro_masters flow
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $flow(corners)]
    dict for {corner lib_corner} $flow(corners) {
        foreach flavour {LVT RVT SLVT} {
            foreach family {AO INVBUF OA SEQ SIMPLE} {
                set paths [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${lib_corner}_nldm_*.lib*]]
                if {![llength $paths]} { flow_fail "no $family $flavour Liberty at $lib_corner" }
                read_liberty -corner $corner [lindex $paths 0]
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
        }
    }
}

proc set_flow_rc {} {
    global platform_dir flow
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $flow(min_signal_layer)-$flow(max_signal_layer) \
        -clock $flow(min_clock_layer)-$flow(max_signal_layer)
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros of one group, by master and instance name, sorted by name
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName]]} continue
        lappend found [list [$inst getName] $inst]
    }
    set insts {}
    foreach pair [lsort -dictionary -index 0 $found] { lappend insts [lindex $pair 1] }
    return $insts
}

# Every expected macro group, failing unless each has its count and no
# block instance is left over
proc macro_groups {} {
    global flow
    set groups {}
    set claimed 0
    foreach {master pattern count} $flow(macros) {
        set insts [find_macros $master $pattern]
        if {[llength $insts] != $count} {
            flow_fail "expected $count $master matching $pattern, found [llength $insts]"
        }
        lappend groups $insts
        incr claimed $count
    }
    set blocks 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { incr blocks }
    }
    if {$blocks != $claimed} {
        flow_fail "found $blocks macros, of which $claimed match the expected groups"
    }
    return $groups
}

# Side of the bounding box and of the notch, in um, from the die's
# L-shaped polygon
proc outline {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend xs [$point getX]
        lappend ys [$point getY]
    }
    set size [tcl::mathfunc::max {*}$xs]
    set notch 0
    foreach x $xs y $ys {
        if {$x == $size && $y > 0} { set notch [expr {$size - $y}] }
    }
    if {!$notch} { flow_fail "the die is not an L" }
    return [list [microns $size] [microns $notch]]
}

# Setup and hold at each corner, one line a corner
proc slack_lines {} {
    global flow
    set lines {}
    foreach corner [dict keys $flow(corners)] {
        lappend lines [format "%-5s wns %9.1f  tns %11.1f  whs %9.1f  ths %11.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    return $lines
}

# Worst paths of each corner and check into one file
proc write_paths {path} {
    global flow
    file delete $path
    foreach corner [dict keys $flow(corners)] {
        foreach check {max min} {
            report_checks -path_delay $check -scenes $corner -group_path_count 5 -sort_by_slack \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
        }
    }
}

# Total, horizontal and vertical overflow from a global route log
proc route_overflow {log} {
    if {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $log -> horizontal vertical total]} {
        flow_fail "no overflow figures in the global route log"
    }
    return [list $total $horizontal $vertical]
}

# Slew and capacitance limits missed, over both corners. The fanout
# count is left out: it crashed in OpenSTA after a global route, and no
# view or constraint sets a fanout limit.
proc limit_line {} {
    return [format "limits missed: slew %d  capacitance %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Skew and insertion delay of each clock at each corner
proc write_clocks {path} {
    global flow
    file delete $path
    foreach corner [dict keys $flow(corners)] {
        tee -quiet -file $path -append [list report_clock_skew -setup -scenes $corner -digits 1]
        tee -quiet -file $path -append [list report_clock_skew -hold -scenes $corner -digits 1]
        tee -quiet -file $path -append [list report_clock_latency -scenes $corner -digits 1]
    }
}

# Instances, standard-cell area and utilization as report_design_area
# gives them
proc size_line {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { incr cells }
    }
    tee -variable area_log report_design_area
    if {![regexp {area\s+([0-9.]+)\s+\S+\s+([0-9.]+)% utilization} $area_log -> area share]} {
        flow_fail "no design area in: $area_log"
    }
    return [format "cells %d  design area %.1f um2  utilization %.1f%%" $cells $area $share]
}

# Instance count by master, for the repair tallies
proc master_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# Layout picture without the supply nets, which would hide the cells
proc write_image {path} {
    set ::env(QT_QPA_PLATFORM) offscreen
    if {[catch {save_image -width 1400 -display_option {Nets/Power false} \
            -display_option {Nets/Ground false} $path} message]} {
        flow_fail "no layout picture: $message"
    }
}
