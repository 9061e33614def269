# ------------------------------------------------------------------
# oeiras_xsf.toml   sign-off configuration of the slice
# ------------------------------------------------------------------

include = "signoff/oeiras_xsf.limits.toml"
design  = "design.json"
patience = 4

[vars]
work = "flow"

[files]
synth = "build/$work/results/asap7/oeiras_xsf/base/1_2_yosys.v"
odb   = "build/$work/results/asap7/oeiras_xsf/base/6_final.odb"
gds   = "build/$work/results/asap7/oeiras_xsf/base/6_final.gds"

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
# Power
# ------------------------------------------------------------------

# Bumps stand on the M9 straps of flow/pdn.tcl, each net at a 50 um pitch
# in both directions and VDD 25 um east of VSS.
[power]
mode = "func"
sources.VDD = [["M9", 38.86, 25.0], ["M9", 38.86, 75.0], ["M9", 38.86, 125.0], ["M9", 38.86, 175.0], ["M9", 88.86, 25.0], ["M9", 88.86, 75.0], ["M9", 88.86, 125.0], ["M9", 88.86, 175.0], ["M9", 138.86, 25.0], ["M9", 138.86, 75.0], ["M9", 138.86, 125.0], ["M9", 138.86, 175.0], ["M9", 188.86, 25.0], ["M9", 188.86, 75.0], ["M9", 188.86, 125.0], ["M9", 188.86, 175.0]]
sources.VSS = [["M9", 13.86, 25.0], ["M9", 13.86, 75.0], ["M9", 13.86, 125.0], ["M9", 13.86, 175.0], ["M9", 63.86, 25.0], ["M9", 63.86, 75.0], ["M9", 63.86, 125.0], ["M9", 63.86, 175.0], ["M9", 113.86, 25.0], ["M9", 113.86, 75.0], ["M9", 113.86, 125.0], ["M9", 113.86, 175.0], ["M9", 163.86, 25.0], ["M9", 163.86, 75.0], ["M9", 163.86, 125.0], ["M9", 163.86, 175.0], ["M9", 213.86, 25.0], ["M9", 213.86, 75.0], ["M9", 213.86, 125.0], ["M9", 213.86, 175.0]]

# ------------------------------------------------------------------
# Test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en is 0 in functional use"
