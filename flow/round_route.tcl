# -----------------------------------------------------------------------------
# round_route.tcl
# Routing and fill of the nets that a repair step on the routed database
# changed, shared by the repair round and the repeater step
# -----------------------------------------------------------------------------

set ::round_route_dir [file dirname [file normalize [info script]]]
source [file join $::round_route_dir detours.tcl]

# Start of the incremental global route, before any edit. The incremental
# route needs the routing resources of the global-route stage: without them
# run5's round sent 36 nets over 1 mm round the SRAMs. It keeps every other
# net's global route, so the bank spines stand at the capacity that those
# adjustments leave, and it sent short nets round them (run9's third pass: a
# 23 um net of bank 6 guided over 277 um). Detailed routing sees the real
# tracks; with the adjustments at zero here, a first pass on run9's database
# left 165 nets over twice their half-perimeter against 196, and 360 slew
# misses at ss against 390.
#
# Nets that the edits create or change then take the placement estimate,
# the rest keep their extracted values. With the extraction alone they took
# wire loads (EST-0027), and in run6 86 of the 105 drivers left over the
# slew limit were the round's own buffers. Estimated before the fillers go,
# the second pass on run9 stopped (EST-0104).
proc round_start {} {
  uplevel #0 [list source [file join $::round_route_dir pre_global_route.tcl]]
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
  }
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef
}

# touched: dict of net name to net, as edit_nets gives it. The incremental
# global route must have been started before the edits. Antenna repair
# repeats up to antenna_passes times, since rerouted long nets can break the
# rule again and each repair's reroute can break others; a repair that
# stops in the router's incremental pass leaves the violations for sign-off
# to count.
proc round_route {block touched label antenna_passes} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion
  puts "$label: [detour_guides $block [dict values $touched] 150 20.7] short nets guided over their pins' box"

  set route_args [list -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_drc.rpt]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= $antenna_passes} {incr pass} {
    set antenna_nets [check_antennas]
    puts "$label: antenna pass $pass, $antenna_nets nets"
    if {$antenna_nets == 0} {
      break
    }
    if {[catch {repair_antennas -ratio_margin 10 -allow_congestion} message]} {
      puts "$label: antenna repair stopped: $message"
      break
    }
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_antennas.log

  # The tie-cell padding of the routing resources ends here, as in the
  # flow's own fill stage, or the placement check fails on it (DPL-0033)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).sdc
}
