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
