# ----------------------------------------------------------------------------
# lemmas.ys    Expose every flop except those the mutation reaches
# ----------------------------------------------------------------------------

# The exposed flops join the outputs that the miter compares, which makes
# the comparison inductive. The writer and stage registers are compared
# under their own conditions in lemmas.v.
select -set reached xsf_ingress/w:writer_sector_q xsf_ingress/w:writer_piece_q xsf_ingress/w:writer_bytes_q xsf_ingress/w:writer_hole_q xsf_ingress/w:stage_entry_q xsf_ingress/w:stage_bytes_q xsf_ingress/w:stage_hole_q
expose -dff xsf_ingress/w:* @reached %d
