# ----------------------------------------------------------------------------
# lemmas.ys    Expose every flop except those the format size reaches
# ----------------------------------------------------------------------------

# The exposed flops join the outputs that the miter compares, which makes
# the comparison inductive. The flops selected here are compared under their
# own conditions in lemmas.v.
select -set reached oeiras_xsf/w:u_key_table.fmt_size_4k_q oeiras_xsf/w:u_ingress.packet_size_4k_q oeiras_xsf/w:u_ingress.current_q oeiras_xsf/w:u_ingress.record_q* oeiras_xsf/w:u_ingress.desc_q oeiras_xsf/w:u_cipher.queue_desc* oeiras_xsf/w:u_cipher.sector_words oeiras_xsf/w:u_cipher.block_count oeiras_xsf/w:u_egress.held_4k
expose -dff oeiras_xsf/w:* @reached %d
