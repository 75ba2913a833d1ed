# -----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the repair round
# -----------------------------------------------------------------------------

# Extraction rewrites the wires it reads (the router's patches among them),
# so it runs in a session of its own that saves no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_named.odb 5_4_named.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
