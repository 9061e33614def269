# ------------------------------------------------------------------
# oeiras_xsf.toml   sign-off configuration of the slice
# ------------------------------------------------------------------

include = "signoff/oeiras_xsf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/oeiras_xsf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/oeiras_xsf/base/6_final.odb"
gds   = "build/flow/results/asap7/oeiras_xsf/base/6_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/capture.sdc"]

[[mode]]
name = "jtag"
sdc  = ["flow/constraints/jtag.sdc"]

# ------------------------------------------------------------------
# Test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en is 0 in functional use"
