# =============================================================================
# global_route.tcl : padding and layer capacity before global routing
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Set here rather than in FASTROUTE_TCL, which the placer reads as well and
# then inflates cells far beyond need. At 0.45 and 0.35 on met1 and met2
# the first full pass kept 35 tracks of overflow, which stopped the
# incremental route after repair (GRT-0232). The vertical layers keep
# 0.20 and 0.05, because the dout1 pins in the top 1.06 um of rows 1 and 3
# leave their partly covered gcells upward, and at 0.30 and 0.10 those
# gcells overflowed once the SRAM inputs were held to 0.5 ns (run r33).
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

