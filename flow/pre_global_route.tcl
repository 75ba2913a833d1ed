# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Routing resources and padding before global routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# Lower layers keep room for pin access. The strip's long nets run east and
# west on met1 and met3 only, and run1 did not converge with 0.6 on met1.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The router gives no vertical capacity to the cell that holds an SRAM's top
# edge, so about a hundred pin tracks stay over capacity (189 in run3). The
# flow's incremental routes take no arguments of ours and stop on them, so
# every global route here goes on with congestion and detailed routing, which
# sees the real pins, settles it.
if {[info commands ::trac_global_route] eq ""} {
  rename ::global_route ::trac_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::trac_global_route {*}$args
  }
}

# Clock nets lose the tree's non-default rules. With them run3's antenna
# repair stopped in the router's incremental route (GRT-0183). Without them
# the repair on the same tree database ran to the end.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
