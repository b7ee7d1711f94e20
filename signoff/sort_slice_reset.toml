# ------------------------------------------------------------------
# sort_slice_reset.toml    Sign-off configuration of release 1.3
# ------------------------------------------------------------------

include = "signoff/sort_slice.limits.toml"
design  = "eco/design_reset.json"

# Release 1.3's folder and release 1.2's, for a run on other folders:
# -D build=FOLDER -D release=FOLDER
[vars]
build   = "build/reset/sort_slice"
release = "build/power/sort_slice"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# ------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# The ECO may change every layer. Ports, pins, pin order, outline and
# the place of every released cell stay.
[frozen]
start  = "$release/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.3 adds a reset gate after each stream handshake register and removes no cell (eco/reset_gates.tcl, change report eco_change.rpt); filler is not counted"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# The die area goal is one of the locked limits, which this file
# includes. The power goal and the bounds on the change are those of
# the Sort Slice Release 1.3 Change Plan, section 5.
[[goal]]
figure = "power_mw"
max    = 60.0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 5

[[goal]]
figure = "nets_rerouted"
max    = 30

# ------------------------------------------------------------------
# Release 1.1 and 1.3 bench runs
# ------------------------------------------------------------------

# The design file holds release 1.0's twelve runs, the most it may
# hold. The four runs of the release 1.1 change and the reset handshake
# run of release 1.3 are a second bench of the same top, which counts
# for the bench, coverage and mutants but not under the release bars.
[[extra_bench]]
top       = "sort_slice_tb"
files     = ["build/reset/src/tb/sort_slice_tb_pkg.sv", "build/reset/src/tb/sort_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=framing_live", "+test=report_apb_reset", "+test=report_core_reset", "+test=reset_access",
             "+test=reset_handshakes"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sort_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sort_slice_shift.sdc"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_to_apb.stage1"]
modes  = ["func"]
reason = "core reset, asserted asynchronously at the pin and released through two stages in each domain (Sort Slice Interface, section 4.1)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_to_core.stage1"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously at the pin and released through two stages in each domain (Sort Slice Interface, section 4.1)"

# In the shift mode scan_en is free, so the reset muxes of the D paths
# are live, and test mode takes each reset pin past its synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode resets both domains' registers straight from the reset pins, past the synchronizers; the tester holds rst_n and presetn high while it shifts and changes them only between capture pulses (Sort Slice Integration Notes, section 6.2)"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_apb_registers.u_config_crossing.request_toggle",
    "u_apb_registers.u_config_crossing.acknowledge_toggle",
    "u_apb_registers.u_report_crossing.request_toggle",
    "u_apb_registers.u_report_crossing.acknowledge_toggle",
]
reason = "toggle handshakes of the configuration and report crossings, each bit through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb_registers.u_config_crossing.transfer_size",
    "u_apb_registers.u_config_crossing.transfer_columns",
    "u_apb_registers.u_config_crossing.transfer_written",
]
to     = [
    "u_apb_registers.u_config_crossing.config_size",
    "u_apb_registers.u_config_crossing.config_columns",
    "u_apb_registers.u_config_crossing.config_hold",
]
reason = "configuration held stable from the request toggle until the acknowledge returns, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.u_report_crossing.transfer", "u_apb_registers.u_report_crossing.transfer_made"]
to     = ["u_apb_registers.u_report_crossing.report_held", "u_apb_registers.u_report_crossing.report_received"]
reason = "report, report flag and framing count held stable from the request toggle until the acknowledge returns, captured on the synchronized request"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "paddr[0]", "paddr[1]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]",
    "pwdata[14]", "pwdata[15]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
    "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
    "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "word addresses ignore paddr[1:0], and CONFIG has no fields in these write-data bits (Sort Slice Interface, section 5)"

[[allow]]
what   = "constant_output"
names  = [
    "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]",
]
reason = "no register has fields in the top read-data bits, which read as zero (Sort Slice Interface, section 5)"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
