# ----------------------------------------------------------------------------
# lemmas.ys    Keep names only where the two copies are joined
# ----------------------------------------------------------------------------

# equiv_make joins the copies at every wire name they share, so only ports,
# flop outputs and the parser geometry keep their names. Descriptor
# registers are split into bits first, which leaves the size bit as the only
# part that reached.list keeps apart.
splitnets oeiras_xsf/w:u_ingress.current_q oeiras_xsf/w:u_ingress.record_q* oeiras_xsf/w:u_ingress.desc_q oeiras_xsf/w:u_cipher.queue_desc*

# The geometry is the same in both copies even while the packet sizes
# differ, because that happens only between packets or in a discard or
# configuration packet with the half index at 0 or 2. Sharing it keeps the
# packet size out of the rest of the parser.
select -set geometry oeiras_xsf/w:u_ingress.lo_final oeiras_xsf/w:u_ingress.hi_final oeiras_xsf/w:u_ingress.lo_is_data oeiras_xsf/w:u_ingress.hi_is_data
select -assert-count 4 @geometry
rename -hide oeiras_xsf/w:* oeiras_xsf/t:$*dff* %x:+[Q] @geometry %u %d
