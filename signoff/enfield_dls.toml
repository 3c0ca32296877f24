# ----------------------------------------------------------------------------
# enfield_dls.toml
# Sign-off configuration of the Enfield-DLS macro
# ----------------------------------------------------------------------------

include = "signoff/enfield_dls.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/enfield_dls.v"
def   = "build/flow/final/enfield_dls.def"
gds   = "build/flow/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/enfield_dls_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/enfield_dls_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, and fakeram7_64x28 has none
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "case=workload"
mode     = "func"
