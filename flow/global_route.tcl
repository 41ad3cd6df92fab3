# =============================================================================
# global_route.tcl : padding and layer capacity before global routing
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Set here rather than in FASTROUTE_TCL, which the placer reads as well and
# then inflates cells far beyond need.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
