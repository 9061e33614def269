# ----------------------------------------------------------------------------
# handoff.tcl    Abstract, netlist, parasitics and timing model
# ----------------------------------------------------------------------------
# One corner per session (HANDOFF_CORNER slow, typical or fast), because a
# timing model written with several corners loaded takes the slow delays.

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
}
foreach lib [lsort -unique $libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Views that do not depend on the corner
if {$corner eq "slow"} {
  write_verilog $out/oeiras_xsf.v
  write_abstract_lef -bloat_occupied_layers $out/oeiras_xsf.lef
}

# Parasitics and timing model of this corner, without the port driver
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/oeiras_xsf_$corner.spef
read_spef $out/oeiras_xsf_$corner.spef
read_sdc flow/constraints/func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name oeiras_xsf_$corner $out/oeiras_xsf_$corner.lib
