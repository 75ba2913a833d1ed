# -----------------------------------------------------------------------------
# eco_route.tcl
# Repair round on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb $::env(ROUND_INPUT).sdc

# Each stage script of the flow bars these cells itself. Without the list a
# trial of this round sized a buffer to a probe cell, whose output pin lies
# on met5 (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_state {label} {
  puts "eco_route: $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  puts "eco_route: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# =============================================================================
# Routed parasitics
# =============================================================================

read_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef
report_state "routed"

# A pass with nothing to repair hands its input on unchanged, antennas
# excepted, which only the last pass repairs
set round_last [info exists ::env(ROUND_LAST)]
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && !$round_last} {
  puts "eco_route: nothing to repair, input passed on"
  write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).sdc
  exit
}

# =============================================================================
# Repair
# =============================================================================

# Masters, places and pins before the repair, to find what it touched
source [file join [file dirname [info script]] edits.tcl]
set snapshot [edit_snapshot $block]

source [file join [file dirname [info script]] round_route.tcl]
round_start

# The margins cover the longer detailed routes of new nets. Hold buffers can
# drive a whole fanout, so the design rules are repaired again after them.
#
# After read_spef the resizer builds a net's buffering from its global route,
# and a net that timing repair changed has none yet: run10's third pass
# stopped there in the second repair_design (RSZ-0074, a route to 1 of 2
# pins). A repair that stops so is made again on placement estimates.
proc round_repair_design {label} {
  if {[catch {repair_design -slew_margin 20 -cap_margin 20 -verbose} message]} {
    puts "eco_route: repair_design $label stopped ($message), repeated on placement estimates"
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20 -verbose
  }
}
round_repair_design "before timing repair"
repair_timing_helper -setup
repair_timing_helper -hold
round_repair_design "after timing repair"
report_state "repaired"

edit_legalize $block $snapshot
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, and the
# router's incremental pass gives them new guides
set touched [edit_nets $block $snapshot]
set detoured [detoured_nets $block 150 40]
foreach net $detoured {
  dict set touched [$net getName] $net
}
puts "eco_route: [llength $detoured] short nets routed again, their guides over 40 um out of their pins' box"
# Each antenna repair costs a detailed route (25 minutes for run9's 191
# nets), so only the last pass repairs, for the nets of every pass
round_route $block $touched eco_route [expr {$round_last ? 3 : 0}]
