# -----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the base database for the ECO
# -----------------------------------------------------------------------------

# Extraction rewrites the wires it reads, so each corner runs in a session
# of its own that saves no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc

set corner $::env(ECO_CORNER)
set rules  [dict get {slow max fast min} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [regsub {\.max\.} $::env(RCX_RULES) ".$rules."]
write_spef $::env(RESULTS_DIR)/5_eco_base_$corner.spef
