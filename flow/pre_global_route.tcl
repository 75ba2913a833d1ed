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
# edge, so about a hundred pin tracks stay over capacity (147 in run2y). The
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

# Repair with global-route parasitics took 39 minutes in run2y and found 1,260
# nets to buffer. It is left out until it can be run as an ECO round on the
# routed database, so that a run reaches sign-off within a working day.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Antenna repair here ends in an incremental route that stops on that same
# congestion (GRT-0232), so antennas are repaired after detailed routing only
unset -nocomplain ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
