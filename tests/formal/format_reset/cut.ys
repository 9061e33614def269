# ----------------------------------------------------------------------------
# cut.ys    Flatten the slice and cut the units the format does not reach
# ----------------------------------------------------------------------------

hierarchy -top oeiras_xsf
flatten
opt_clean

# Units read as black boxes become ports. Their inputs are compared between
# the copies and their outputs are shared, free in every cycle.
expose -evert oeiras_xsf/t:xsf_*

# Flops on the gated clocks are cut the same way, so every flop left runs on
# clk and no clock gate has to be modelled. The expose pass cuts only plain
# flops, so enables and resets are unmapped first.
dffunmap oeiras_xsf/t:$*dff* oeiras_xsf/w:clk %co1:+[CLK] %d
expose -evert-dff oeiras_xsf/t:$*dff* oeiras_xsf/w:clk %co1:+[CLK] %d
opt_clean
select -assert-none oeiras_xsf/t:$*dff* oeiras_xsf/w:clk %co1:+[CLK] %d
select -assert-none oeiras_xsf/t:$*dlatch* oeiras_xsf/t:$adff* oeiras_xsf/t:$aldff* oeiras_xsf/t:$dffsr*

# Both copies start from all flops and memory words 0. The RTL must declare
# no initial value, because equiv_miter drops the init attributes in the
# mutant proof, which then sets every flop to 0 again.
chformal -remove
memory_map
opt_clean
select -assert-none oeiras_xsf/a:init
setundef -zero -init
