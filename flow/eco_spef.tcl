# =============================================================================
# eco_spef.tcl : parasitics of the routed database for the ECO
# =============================================================================

# extract_parasitics drops the router's patches from the database, so it
# runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EFC_ECO_IN).odb 5_3_routed.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EFC_ECO_IN).spef
