# -----------------------------------------------------------------------------
# eco_held_route.tcl
# Detailed route of the ECO with clock nets held
# -----------------------------------------------------------------------------

# The router rips and rebuilds clock nets next to changed nets, whatever
# their wire type or dont_touch, but leaves special nets alone. This session
# reads the patched design from DEF, since the router crashed on nets made
# special in a session read from the database, and holds every clock net as
# a special net with its own shapes.
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir eco_nets.tcl]
source [file join $eco_dir eco_wires.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_grt.def
set block [ord::get_db_block]

# =============================================================================
# Held nets
# =============================================================================

set clock_nets [clock_network $block {core_clk ctl_clk}]
set held_shapes [dict create]
foreach {name net} $clock_nets {
  if {[$net getWire] eq "NULL"} {
    error "eco_held_route: clock net $name has no wire"
  }
  dict set held_shapes $name [hold_as_special $net]
}
set shapes [tcl::mathop::+ {*}[dict values $held_shapes]]
puts "eco_held_route: [dict size $clock_nets] clock nets with $shapes shapes held as special nets"

# =============================================================================
# Detailed routing
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/5_eco_grt.guide
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
set file [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco_held_route: $violations routing violations left"

foreach {name net} $clock_nets {
  if {[special_shapes $net] != [dict get $held_shapes $name]} {
    error "eco_held_route: the router changed held clock net $name"
  }
}

# =============================================================================
# Routed wires
# =============================================================================

# Every ordinary net whose DEF entry changed is passed on, so that neighbours
# that the router moved go back with the readout nets
write_def $::env(RESULTS_DIR)/5_eco_held.def
set routed [exec python3 [file join $eco_dir eco_def.py] \
  --before $::env(RESULTS_DIR)/5_eco_grt.def --after $::env(RESULTS_DIR)/5_eco_held.def]
set routed [split [string trim $routed] \n]
foreach name $routed {
  if {[dict exists $clock_nets $name]} {
    error "eco_held_route: clock net $name is among the routed nets"
  }
}
write_net_wires $block $routed $::env(RESULTS_DIR)/5_eco_wires.txt
puts "eco_held_route: [llength $routed] nets routed"
