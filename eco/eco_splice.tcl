# -----------------------------------------------------------------------------
# eco_splice.tcl
# Held-route wires spliced into the ECO database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir eco_nets.tcl]
source [file join $eco_dir eco_wires.tcl]

set block      [ord::get_db_block]
set clock_nets [clock_network $block {core_clk ctl_clk}]

# =============================================================================
# Wires
# =============================================================================

set routed [read_net_wires $block $::env(RESULTS_DIR)/5_eco_wires.txt]
foreach name $routed {
  if {[dict exists $clock_nets $name]} {
    error "eco_splice: clock net $name would be rewired"
  }
}

# Nets with two or more pins that the ECO changed must all have come back
set file [open $::env(RESULTS_DIR)/5_eco_grt_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_splice: no net $name"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_splice: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 3]"
}
set neighbours 0
foreach name $routed {
  if {[lsearch -exact $changed $name] < 0} {
    incr neighbours
  }
}
puts "eco_splice: [llength $routed] nets spliced, [llength $changed] changed by the ECO and $neighbours moved by the router"

# =============================================================================
# Antennas
# =============================================================================

# Antennas of the nets that the ECO routed are reported, not repaired.
# repair_antennas works on every net of the design, the clock nets and the
# base's own violators among them. In the held-route session, with all other
# nets held, it crashed as it placed diodes (signal 11 on run6), and with
# -jumper_only both new violators stayed.
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
set base_antenna_nets [antenna_report_nets $::env(REPORTS_DIR)/5_eco_antennas_base.log]
set new_antenna_nets {}
foreach name [antenna_report_nets $::env(REPORTS_DIR)/5_eco_antennas.log] {
  if {[lsearch -exact $base_antenna_nets $name] < 0} {
    lappend new_antenna_nets $name
  }
}
puts "eco_splice: [llength $new_antenna_nets] antenna nets that the base does not have: $new_antenna_nets"

# =============================================================================
# Fill and database
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -placement
readout_slack "routed, estimated"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
