# =============================================================================
# config_route.mk : ORFS routing settings for gianyar_efc
# =============================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export PRE_GLOBAL_ROUTE_TCL  = $(EFC_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(EFC_ROOT)/flow/antennas.tcl
