# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Routing resources and padding before global routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# Lower layers keep more room for pin access
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
