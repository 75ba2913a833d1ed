# -----------------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again before repair
set ::clock_tree_built 1
if {$::env(CLOCK_TREE) eq "designed"} {
  # The designed tree has its SRAM pins and its nets' spans already
  set ::clock_tree_designed 1
  read_sdc $::env(TRAC_SDC)
} else {
  source [file join [file dirname [info script]] sram_clock.tcl]
  read_sdc $::env(TRAC_SDC)
  source [file join [file dirname [info script]] clock_repeat.tcl]
}
source [file join [file dirname [info script]] clock_balance.tcl]
read_sdc $::env(TRAC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]

report_tns
report_wns
report_worst_slack -min
