# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Routing resources and padding before global routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# Lower layers keep room for pin access. With 0.45 and 0.35 on met1 and
# met2 the SRAM top-edge pins overflowed, and the router's extra iterations
# then sent nets near those edges around the SRAMs (184 nets over 500 um out
# of their pins' box in run4, up to 3 mm of wire). With these values global
# routing of run4's tree database ended without overflow or such detours.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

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

# Clock nets lose the tree builder's non-default rules. With them run3's
# antenna repair stopped in the router's incremental route (GRT-0183).
# Without them the repair on the same tree database ran to the end.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# With CLOCK_SPACING=trunk the upper tree's spacing is set once, before the
# first global route. The repair rounds and the ECO, which source this file
# again, find it in place.
if {[info exists ::env(CLOCK_SPACING)] && $::env(CLOCK_SPACING) eq "trunk" &&
    [[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  source [file join [file dirname [info script]] clock_spacing.tcl]
}
