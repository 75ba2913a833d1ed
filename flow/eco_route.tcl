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

# The incremental route needs the routing resources of the global-route
# stage. Without them run5's round sent 36 nets over 1 mm round the SRAMs.
source [file join [file dirname [info script]] pre_global_route.tcl]
# The incremental route keeps every other net's global route, so the bank
# spines stand at the capacity that those adjustments leave, and it sent
# short nets round them (run9's third pass: a 23 um net of bank 6 guided over
# 277 um). Detailed routing sees the real tracks; with the adjustments at
# zero here, a first pass on run9's database left 165 nets over twice their
# half-perimeter against 196, and 360 slew misses at ss against 390.
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
remove_fillers
global_route -start_incremental

# Nets that the round creates or changes take the placement estimate, the
# rest keep their extracted values. With the extraction alone they took wire
# loads (EST-0027), and in run6 86 of the 105 drivers left over the slew
# limit were the round's own buffers. Estimated before the fillers go, the
# second pass on run9 stopped (EST-0104).
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef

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
source [file join [file dirname [info script]] detours.tcl]
set detoured [detoured_nets $block 150 40]
foreach net $detoured {
  dict set touched [$net getName] $net
}
puts "eco_route: [llength $detoured] short nets routed again, their guides over 40 um out of their pins' box"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion
set boxed [detour_guides $block [dict values $touched] 150 20.7]
puts "eco_route: $boxed short nets guided over their pins' box"

# =============================================================================
# Detailed routing
# =============================================================================

set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_drc.rpt]
detailed_route {*}$route_args

# Rerouted long nets can break antenna rules again, and each repair's
# reroute can break others, so repair and route repeat up to three times.
# A repair that stops in the router's incremental pass leaves the
# violations for sign-off to count, and the round goes on. Each repair costs
# a detailed route (25 minutes for run9's 191 nets), so only the last pass
# repairs, for the nets of every pass.
set antenna_passes [expr {$round_last ? 3 : 0}]
for {set pass 1} {$pass <= $antenna_passes} {incr pass} {
  set antenna_nets [check_antennas]
  puts "eco_route: antenna pass $pass, $antenna_nets nets"
  if {$antenna_nets == 0} {
    break
  }
  if {[catch {repair_antennas -ratio_margin 10 -allow_congestion} message]} {
    puts "eco_route: antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_antennas.log

# The tie-cell padding of the routing resources ends here, as in the flow's
# own fill stage, or the placement check fails on it (DPL-0033)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).sdc
