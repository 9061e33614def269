# ----------------------------------------------------------------------------
# lemmas.ys    Expose every state element except the settle counter
# ----------------------------------------------------------------------------

# The exposed flops and clock-gate latches join the outputs that the miter
# compares, which makes the comparison inductive. The settle counter, which
# the mutation reaches, is compared under its own conditions in lemmas.v.
select -set reached xsf_mbist/w:settle_count
expose -dff xsf_mbist/w:* @reached %d
