# =============================================================================
# config_route.mk : ORFS routing settings for gianyar_efc
# =============================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4

# Global routing runs in flow/grt.tcl, which reads flow/global_route.tcl
# for its layer capacities and repairs antennas with a margin before
# detailed routing. Each of its routes stops the stage above this many
# tracks of overflow.
export EFC_GRT_OVERFLOW_LIMIT        = 10

# The detailed router stops after 40 iterations in the first full pass, and
# antennas get two rounds of diodes and routing after it.
export DETAILED_ROUTE_END_ITERATION  = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 2
