# ------------------------------------------------------------------
# reference_register.tcl    clk reference register of the port budgets
# ------------------------------------------------------------------
#
# Trial script of run E4 (eco_e4.rst, section 7); neither the flow, the
# checks nor the tests use it. It loads a block as the sign-off command's
# timing run of one mode and corner does (TRIAL_STA: that run's sta.tcl,
# whose Liberty list, database and SPEF it reads), reads the functional
# constraints (TRIAL_SDC) with the sign-off helper for port budgets
# (TRIAL_HELPER), and prints the number of clk registers, their mean
# arrival, the register that at_mean_arrival chooses, and the early, late
# and mid arrival of each register named in TRIAL_PINS.

foreach name {TRIAL_STA TRIAL_SDC TRIAL_HELPER TRIAL_PINS} {
    if {![info exists ::env($name)]} { puts "ERROR: $name is not set"; exit 1 }
}
set settings {}
set channel [open $::env(TRIAL_STA) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(libs|odb|spef) (.*)$} $line -> key value]} { dict set settings $key [lindex [subst $value] 0] }
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> value]} { dict set settings libs $value }
}
close $channel
foreach key {libs odb spef} {
    if {![dict exists $settings $key]} { puts "ERROR: no ::so::$key in $::env(TRIAL_STA)"; exit 1 }
}
foreach lib [dict get $settings libs] { read_liberty $lib }
read_db [dict get $settings odb]
set spef [dict get $settings spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $::env(TRIAL_HELPER)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)

lassign [::clock_arrival::measure clk] name pins means
puts [format "clk registers %d  mean mid arrival %.4f ps" [dict size $pins] [expr {[lindex $means 1] * 1e12}]]
at_mean_arrival clk
foreach key [array names ::clock_arrival::chosen clk,*] { puts "chosen [string range $key 4 end]" }
foreach label [split $::env(TRIAL_PINS) ,] {
    set pin [sta::find_pin $label]
    if {$pin eq "" || $pin eq "NULL"} { puts "$label: absent"; continue }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} { dict set times $side $time }
        }
    }
    if {[dict size $times] != 2} { puts "ERROR: no rise arrival at $label"; exit 1 }
    set early [expr {[dict get $times min] * 1e12}]
    set late [expr {[dict get $times max] * 1e12}]
    puts [format "%s: early %.2f late %.2f mid %.4f ps" $label $early $late [expr {($early + $late) / 2}]]
}
