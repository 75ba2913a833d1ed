# -----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the repair round
# -----------------------------------------------------------------------------

# Extraction rewrites the wires it reads (the router's patches among them),
# so it runs in a session of its own that saves no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb $::env(ROUND_INPUT).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef
