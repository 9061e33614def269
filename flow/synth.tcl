# ----------------------------------------------------------------------------
# synth.tcl    ORFS synthesis with register names kept
# ----------------------------------------------------------------------------

yosys -import

# Map flops by name
# dfflibmap legalizes enable and reset flops into new cells, which lose the
# register names. Legalize first and name each flop after its output bit, so
# the mapped flops keep them. The stock script is sourced after this proc,
# and its own import leaves the proc in place. Tcl's own rename shadows the
# Yosys command, hence the yosys prefix. The RTL's immediate assertions are
# dropped here, ahead of mapping.
proc dfflibmap {args} {
  chformal -remove
  dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
  splitnets
  yosys rename -wire {t:$_DFF_*}
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
