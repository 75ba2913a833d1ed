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

# Without the override in flow/config.mk the platform's settings set RCX_RULES to the
# flow's own pattern rules, which have no .max. to replace, so both corners
# took them, about 7% lighter than sign-off's extraction. The kit's rules
# are named here.
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
if {![file exists $rules_file]} {
  error "eco_extract: no extraction rules at $rules_file"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $::env(RESULTS_DIR)/5_eco_base_$corner.spef
