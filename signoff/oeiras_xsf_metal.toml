# ------------------------------------------------------------------
# oeiras_xsf_metal.toml   sign-off of revision 1, metal only
# ------------------------------------------------------------------

# Run with -D variant=metal. Revision 1 is the RTL and testbench of
# eco/rtl.patch and eco/tb.patch, in copies under build/metal, made on the
# spare cells of release 1.1's final database.
include = ["signoff/oeiras_xsf_slice.toml"]
name    = "oeiras_xsf-metal"
design  = "eco/design.json"

# The patched RTL through the frozen synthesis script
[files]
synth = "build/$work/results/asap7/oeiras_xsf/metal/1_2_yosys.v"

# Only metal may change: every cell and filler stays where it is, and the
# spares take the new logic.
[frozen]
start  = "build/$work/results/asap7/oeiras_xsf/eco/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only change on the spare cells of release 1.1, after tape-out"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Hold margin left for flat timing at the top level, as in release 1.1
# (specification, hold budget)
[[goal]]
figure = "hold_slack_ns"
min    = 0.006
