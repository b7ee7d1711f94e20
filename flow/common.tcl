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

# Layout picture without the supply nets, which would hide the cells
proc write_image {path} {
    set ::env(QT_QPA_PLATFORM) offscreen
    if {[catch {save_image -width 1400 -display_option {Nets/Power false} \
            -display_option {Nets/Ground false} $path} message]} {
        flow_fail "no layout picture: $message"
    }
}
