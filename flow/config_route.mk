# =============================================================================
# config_route.mk : ORFS routing settings for gianyar_efc
# =============================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export PRE_GLOBAL_ROUTE_TCL  = $(EFC_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(EFC_ROOT)/flow/antennas.tcl

# The first full pass is taken through detailed routing even where global
# routing leaves overflow (993 tracks in the trial route of the placement),
# so that every later stage and the sign-off run see a routed design. The
# congestion report is kept, and the router stops after 40 iterations.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 40
