# =============================================================================
# global_route.tcl : padding and layer capacity before global routing
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Set here rather than in FASTROUTE_TCL, which the placer reads as well and
# then inflates cells far beyond need. At 0.45 and 0.35 on met1 and met2
# the first full pass kept 35 tracks of overflow, which stopped the
# incremental route after repair (GRT-0232).
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

