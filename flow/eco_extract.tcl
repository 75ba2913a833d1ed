# -----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the repair round
# -----------------------------------------------------------------------------

# Extraction rewrites the wires it reads (the router's patches among them),
# so it runs in a session of its own that saves no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb $::env(ROUND_INPUT).sdc

# Without the override in flow/config.mk the platform's settings set RCX_RULES to the
# flow's own pattern rules. With those, the round's nets came out 7% lighter
# (median per net) than sign-off's extraction, and a round pass saw 11 slew
# pins at ss where sign-off's rules gave 25. The round extracts with the
# kit's maximum rules, as sign-off does at ss.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
if {![file exists $rules]} {
  error "eco_extract: no extraction rules at $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef
