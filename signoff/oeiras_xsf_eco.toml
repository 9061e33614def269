# ------------------------------------------------------------------
# oeiras_xsf_eco.toml   sign-off of the hold-margin ECO
# ------------------------------------------------------------------

# Run with -D variant=eco. The slice's own configuration gives the limits,
# modes, macros and checks; this file adds the ECO's discipline and target.
include = ["signoff/oeiras_xsf.toml"]
name    = "oeiras_xsf-eco"

# The ECO starts from the base variant's routed database and may only add
# hold buffers, resize cells and route what changed.
[frozen]
start  = "build/$work/results/asap7/oeiras_xsf/base/5_route.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "hold repair on the routed database with every existing cell in place"

# Hold margin left for flat timing at the top level (specification,
# hold budget)
[[goal]]
figure = "hold_slack_ns"
min    = 0.006
