# ------------------------------------------------------------------
# sort_slice.toml    Sign-off configuration of the sort slice
# ------------------------------------------------------------------

include = "signoff/sort_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/sort_slice/synth.v"
odb   = "build/sort_slice/final.odb"
gds   = "build/sort_slice/final.gds"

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
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sort_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sort_slice_shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
