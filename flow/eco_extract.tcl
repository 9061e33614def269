# ----------------------------------------------------------------------------
# eco_extract.tcl    Parasitics of the routed database for the ECO
# ----------------------------------------------------------------------------

# No database is written here. Extraction rewrites the wires that it reads,
# and the rewritten wires break the ASAP7 spacing and area rules.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS_DIR)/5_route_base.spef
