# =============================================================================
# config_route.mk : ORFS routing settings for gianyar_efc
# =============================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4

# Global routing runs in flow/grt.tcl, which reads flow/global_route.tcl
# for its layer capacities, stops on overflow as the stock stage does and
# repairs antennas with a margin before detailed routing.

# The detailed router stops after 40 iterations in the first full pass, and
# antennas get two rounds of diodes and routing after it.
export DETAILED_ROUTE_END_ITERATION  = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 2
