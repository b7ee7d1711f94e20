# ------------------------------------------------------------------
# sort_slice_shift.sdc    Scan shift mode constraints
# ------------------------------------------------------------------
#
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# scan_en is left free and timed as a data input on its half-period
# budget below, so that its tree to every scan flip-flop is checked at
# the shift period. Shift paths are then timed through the SI pins and
# capture paths through the D pins, both at 10 ns.
# Test mode passes both reset pins straight through. The clock gates'
# test enable is scan_en, so the gates open while it is high.
set_case_analysis 1 [get_ports test_mode]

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

# Every port has half the 10 ns shift period. The reset pins are
# synchronous here, because test mode bypasses their synchronizers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_in  [get_ports {rst_n run_valid run_data[*] run_last load_valid load_data[*] load_last suffix_req_ready suffix_rsp_valid suffix_rsp_data[*] suffix_rsp_row[*] suffix_rsp_batch[*] gather_ready scan_en test_mode}]
set core_out [get_ports {run_ready load_ready suffix_req_valid suffix_req_row[*] suffix_req_batch[*] suffix_rsp_ready gather_valid gather_data[*] gather_keep[*] gather_tie[*] gather_last}]
set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out

# Scan chains 0 to 6
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_in  [get_ports {presetn paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Scan chain 7 holds every pclk register.
set apb_scan_in  [get_ports {scan_in[7]}]
set apb_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$apb -max 5000 $apb_scan_in
set_input_delay  {*}$apb -min 0    $apb_scan_in
set_output_delay {*}$apb -max 5000 $apb_scan_out
set_output_delay {*}$apb -min 0    $apb_scan_out

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# clk and pclk stay asynchronous in shift. The handshakes through
# sync_cell keep their data stable, so each crossing needs only a
# bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same handshake bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning at the first
# synchronizer stage, and the qualified data is stable long before use.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
