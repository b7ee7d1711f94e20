# ------------------------------------------------------------------
# platform.tcl    Generate the project's ASAP7 technology view
# ------------------------------------------------------------------
#
# tclsh flow/platform.tcl OUT_DIR
#
# The view is a copy of the installed platform that only removes files
# and tightens settings. Nothing in it may widen what the kit allows.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/platform.tcl OUT_DIR"
    exit 2
}
set out_dir [file normalize [lindex $argv 0]]
set flow_dir [file dirname [file normalize [info script]]]
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
if {![file exists [file join $kit_dir config.mk]]} {
    puts stderr "platform: no ASAP7 platform in $kit_dir"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------

file delete -force $out_dir
file mkdir [file dirname $out_dir]
file copy $kit_dir $out_dir

# ------------------------------------------------------------------
# Remove views the design never uses
# ------------------------------------------------------------------

# Macros other than the two SRAMs, the SRAM-Vt cells and the fake
# multi-bit flops (Liberty and LEF without layout)
set macros {fakeram_256x64 fakeram7_128x64}
set removed {}
foreach path [concat \
        [glob -nocomplain -directory $out_dir/lef *.lef] \
        [glob -nocomplain -directory $out_dir/lib/NLDM *] \
        [glob -nocomplain -directory $out_dir/verilog *.v *.sv] \
        [glob -nocomplain -directory $out_dir/gds *.gds]] {
    set name [file tail $path]
    set drop 0
    if {[regexp {^fake(ram|regfile)} $name]} {
        set drop 1
        foreach macro $macros {
            if {[regexp "^${macro}\\.(lef|lib)\$" $name]} { set drop 0 }
        }
    }
    if {[regexp {_SRAM[_.]|DFFHQN[HV][0-9]|DFHV2X} $name]} { set drop 1 }
    if {$drop} {
        file delete $path
        lappend removed $name
    }
}

# The kit's SRAM models are replaced by the project's own
file delete -force $out_dir/verilog/fakeram_256x64.v

# ------------------------------------------------------------------
# Don't-use list
# ------------------------------------------------------------------

set patterns {}
foreach line [split [read_file [file join $flow_dir dont_use.txt]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
        puts stderr "platform: dont_use.txt entry without a reason: $line"
        exit 1
    }
    lappend patterns $pattern
}

write_file $out_dir/dont_use.tcl "set_dont_use \{$patterns\}\n"
write_file $out_dir/dont_use.mk "DONT_USE_CELLS := $patterns\n"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals stay on M1 to M7. M8, M9 and Pad lose their routing tracks,
# so only the power grid's special wires can use them.
set tracks {}
foreach line [split [read_file $out_dir/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^make_tracks (M8|M9|Pad) } $line]} continue
    lappend tracks $line
}
write_file $out_dir/openRoad/make_tracks.tcl [join $tracks "\n"]

# ------------------------------------------------------------------
# Platform settings
# ------------------------------------------------------------------

# Appended settings take the last word over the kit's. DONT_USE_CELLS
# is also passed on make's command line, because the design config is
# read before this file.
set settings [read_file $out_dir/config.mk]
append settings "\n# Project view: removals and tightenings only\n"
append settings "export DONT_USE_CELLS         = $patterns\n"
append settings "export MIN_ROUTING_LAYER      = M2\n"
append settings "export MAX_ROUTING_LAYER      = M7\n"
write_file $out_dir/config.mk $settings

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set record "kit      $kit_dir\n"
append record "removed  [llength $removed] files\n"
foreach name [lsort $removed] { append record "  $name\n" }
append record "dont_use $patterns\n"
append record "tracks   M8 M9 Pad removed\n"
write_file $out_dir/project_view.txt $record
puts "platform: view in $out_dir ([llength $removed] files removed)"
