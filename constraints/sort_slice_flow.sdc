# ------------------------------------------------------------------
# sort_slice_flow.sdc    Repair constraints from the tree onwards
# ------------------------------------------------------------------
#
# Times in ps, capacitance in fF.
#
# These constraints steer repair in the flow and are not read by
# sign-off. Each exception below stands for a path that the shift mode
# times at its own 10 ns period, with scan_en and test_mode held there
# by case analysis: sign-off's shift mode checks what the exceptions
# relax here.

# The functional constraints keep the hold check from the reset pins,
# see below.
set ::flow_bypass_hold 1
source [file join [file dirname [file normalize [info script]]] sort_slice_func.sdc]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The stages from the clock tree on repair both modes in one pass.
# With scan_en held at 0, the SI pins of the scan flip-flops carry no
# timing, and shift paths from one flip-flop's QN to the next one's SI
# would get no hold repair. Both test inputs are left free, so the
# shift paths are timed at the functional clock. Their hold check does
# not depend on the period, and setup at 1.25 ns is the stricter one.
unset_case_analysis [get_ports scan_en]
# Free for the same reason: test mode selects the reset bypass, whose
# paths must also be hold-repaired.
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------

# With test_mode free, rst_n also reaches every reset register through
# the synchronizer's bypass, a path of the shift mode alone. It gets
# the shift period in place of the one-period bound of its first stage.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# The same holds for presetn, whose bypass in the core's copy reaches
# the clk registers that the core's view of the APB reset resets.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# Both pins keep their hold check here, which the functional constraints
# leave out in the functional mode alone: in the shift mode the bypass
# makes them data paths into every reset register.

# test_mode is held in every mode and never switches while a clock
# runs, so no path from it needs a setup check. Its hold paths stay.
set_false_path -setup -from [get_ports test_mode]

# scan_en switches only between shift and capture, at the 10 ns test
# clock of the shift mode, which times it as a data input with 5 ns of
# input delay. Its tree to all 10,062 scan flip-flops (run R6) gets the same
# budget here: eight core periods less the same input delay. The hold
# multiplier keeps the hold check at the launch edge.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_multicycle_path -setup 8 -from [get_ports scan_en]
# Paired with the setup multiplier above.
set_multicycle_path -hold 7 -from [get_ports scan_en]
# The crossing bound to pclk is set per clock, so it would still hold
# scan_en to one core period. The shift mode's bound applies instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
