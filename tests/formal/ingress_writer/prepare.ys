# ----------------------------------------------------------------------------
# prepare.ys    One copy of the ingress for the miter
# ----------------------------------------------------------------------------

# Both copies start from all flops and memory words 0
chformal -remove
memory_map
opt_clean
setundef -zero -init
