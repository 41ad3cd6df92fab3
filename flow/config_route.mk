# =============================================================================
# config_route.mk : ORFS routing settings for gianyar_efc
# =============================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4

# Global routing is the stock stage, which stops on any overflow. Padding
# and layer capacities come first, antenna repair with a ratio margin last.
export PRE_GLOBAL_ROUTE_TCL         = $(EFC_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(EFC_ROOT)/flow/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# The detailed router stops after 40 iterations in the first full pass, and
# antennas get two rounds of diodes and routing after it.
export DETAILED_ROUTE_END_ITERATION  = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 2
