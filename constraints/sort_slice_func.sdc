# ------------------------------------------------------------------
# sort_slice_func.sdc    Functional mode constraints
# ------------------------------------------------------------------
#
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers and clock gates out of test.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {gather_valid gather_data[*] gather_keep[*] gather_tie[*] gather_last}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset
set_input_delay {*}$core -max 625 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# Run stream
set run_in  [get_ports {run_valid run_data[*] run_last}]
set run_out [get_ports run_ready]
set_input_delay  {*}$core -max 500 $run_in
set_input_delay  {*}$core -min 0   $run_in
set_output_delay {*}$core -max 500 $run_out
set_output_delay {*}$core -min 0   $run_out

# Payload load
set load_in  [get_ports {load_valid load_data[*] load_last}]
set load_out [get_ports load_ready]
set_input_delay  {*}$core -max 500 $load_in
set_input_delay  {*}$core -min 0   $load_in
set_output_delay {*}$core -max 500 $load_out
set_output_delay {*}$core -min 0   $load_out

# Key-suffix request and response
set suffix_in  [get_ports {suffix_req_ready suffix_rsp_valid suffix_rsp_data[*] suffix_rsp_row[*] suffix_rsp_batch[*]}]
set suffix_out [get_ports {suffix_req_valid suffix_req_row[*] suffix_req_batch[*] suffix_rsp_ready}]
set_input_delay  {*}$core -max 440 $suffix_in
set_input_delay  {*}$core -min 0   $suffix_in
set_output_delay {*}$core -max 440 $suffix_out
set_output_delay {*}$core -min 0   $suffix_out

# Gathered output
set gather_in  [get_ports gather_ready]
set gather_out [get_ports {gather_valid gather_data[*] gather_keep[*] gather_tie[*] gather_last}]
set_input_delay  {*}$core -max 680 $gather_in
set_input_delay  {*}$core -min 0   $gather_in
set_output_delay {*}$core -max 680 $gather_out
set_output_delay {*}$core -min 0   $gather_out

# Scan, chains 0 to 6
set scan_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 625 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 625 $scan_out
set_output_delay {*}$core -min 0   $scan_out

# ------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# Reset
set_input_delay {*}$apb -max 5000 [get_ports presetn]
set_input_delay {*}$apb -min 0    [get_ports presetn]

# APB
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Scan, chain 7
set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n is asynchronous at the pin and reaches only the first stage of
# its reset synchronizer, so it keeps a one-period bound and no hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# rst_n hold: an asynchronous edge has no hold relation to clk. The
# flow's repair constraints set ::flow_bypass_hold to keep the check:
# with test_mode free there, rst_n also reaches the reset registers
# through the synchronizer's bypass, a path of the shift mode whose hold
# the shift mode checks.
if {![info exists ::flow_bypass_hold]} {
    set_false_path -hold -from [get_ports rst_n]
}

# presetn is asynchronous at the pin and reaches only the first stage
# of its reset synchronizer, so it keeps a one-period bound and no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# The core's copy of presetn is a crossing into clk. A port bound
# outranks the clock-to-clock bound below, so it gets its own: the
# input budget plus one core period, which keeps the core's view of an
# APB reset within the clk edge count that the interface states.
set_max_delay 6250 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# presetn hold: an asynchronous edge has no hold relation to pclk. The
# flow's repair constraints set ::flow_bypass_hold to keep the check:
# with test_mode free there, presetn also reaches the reset registers
# through the synchronizer's bypass, a path of the shift mode whose hold
# the shift mode checks.
if {![info exists ::flow_bypass_hold]} {
    set_false_path -hold -from [get_ports presetn]
}

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# clk and pclk are asynchronous. Configuration, status and the reset
# of the other domain cross by toggle handshakes through sync_cell,
# and their data words stay stable until the acknowledge returns, so
# each crossing needs only a bound of one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same handshake bound in the other direction.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning at the first
# synchronizer stage, and the qualified data is stable long before use.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
