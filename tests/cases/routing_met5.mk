# =============================================================================
# routing_met5.mk : flow settings that route signals on met5
# =============================================================================

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
