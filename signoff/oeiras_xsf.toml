# ------------------------------------------------------------------
# oeiras_xsf.toml   sign-off configuration of the slice
# ------------------------------------------------------------------

include = ["signoff/oeiras_xsf_slice.toml"]
design  = "design.json"

[files]
synth = "build/$work/results/asap7/oeiras_xsf/base/1_2_yosys.v"
